set top ring_conc
set sram_masters {RM_IHPSG13_1P_512x32_c2_bm_bist}
set partitions {}
set synthesis_blackboxes {}
set sdc_file $::env(SDC)
set corner [expr {[info exists corner_override] ? $corner_override : "slow"}]

# floorplan
set core_utilization 0.53
set core_space {7.56 7.56 7.68 7.68}
set signal_top TopMetal1

# the top that stacks the copies along its west edge
set top_copies 4
set top_aspect 1.3
set top_west_strip 20.16
set top_channel 37.8
set top_column 510.0

# history banks against the north and south edges of the east half
set hist_master RM_IHPSG13_1P_512x32*
set hist_east_margin 30.72
set hist_stagger 40.32
set hist_halo_pins 12.0

# pins
set pins_west {cw_* ccw_*}
set pins_east {clk_* rst_* tb_* cmd_* res_* cfg_* stat_*}
set pins_east_middle {clk_core clk_ring}
set pins_south {scan_*}
set pins_south_span 300

# power grid
set rail_width 0.44
set strap_width 4.0
set strap_pitch 60.0
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set pin_layer TopMetal1

# clock tree
set balanced_clocks {clk_core clk_ring}

# routing
# The top sees only the abstract of the partition, which has no antenna values, so
# every input gets a diode here for the top's wires that end on it.
set input_port_diodes 1
