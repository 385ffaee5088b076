set top vbc_hub
set sram_masters {RM_IHPSG13_1P_256x32_c2_bm_bist}
set partitions {ring_conc}
set partition_dir(ring_conc) $::env(BUILD_ROOT)/ring_conc
set synthesis_blackboxes {ring_conc}
set sdc_file $::env(SDC)
set corner [expr {[info exists corner_override] ? $corner_override : "slow"}]

# floorplan
set core_space {7.56 7.56 7.68 7.68}
set signal_top TopMetal2
set west_strip 20.16
set partition_channel 37.8
set column_width 510.0
set keepout_size 300.0

# record buffers above the keep-out, pin edges of each buffer's pair facing
set record_master RM_IHPSG13_1P_256x32*
set record_pin_channel 30.24
set record_gap 11.34

# units held to their places
set clock_gen_cells u_clock_gen.*
set clock_gen_size {60.0 75.6}
set register_file_cells u_axil_regs.*

# pins
set pins_west {ring*}
set pins_east {vc_*}
set pins_north {axi_* clk_* rst_*}
set pins_south {scan_*}

# power grid
set rail_width 0.44
set strap_width 4.0
set strap_pitch 60.0
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set pin_layer TopMetal2
set top_strap_width 4.8
set top_strap_spacing 5.2
set top_strap_pitch 60.0
