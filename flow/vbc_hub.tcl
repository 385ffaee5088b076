set top vbc_hub
set sram_masters {RM_IHPSG13_1P_256x32_c2_bm_bist}
set partitions {ring_conc}
set partition_dir(ring_conc) $::env(BUILD_ROOT)/ring_conc
set synthesis_blackboxes {ring_conc}
set sdc_file $::env(SDC)
set corner [expr {[info exists corner_override] ? $corner_override : "slow"}]

# floorplan
set core_space {15.12 7.56 7.68 7.68}
set signal_top TopMetal2
set west_strip 30.24
set partition_channel 37.8
set column_utilization 0.45
set keepout_size 300.0

# record buffers above the keep-out, pin edges west
set record_master RM_IHPSG13_1P_256x32*
set record_orientation R270
set record_gap 11.34

# units held to their places
set clock_gen_cells u_clock_gen.*
set clock_gen_size {60.0 75.6}
set register_file_cells u_axil_regs.*
set register_file_free u_axil_regs.core_read*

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
set record_strap_width 2.0
set record_strap_pitch 20.0
set pin_layer TopMetal2

# TopMetal2 straps stay under 5 um wide, so the kit's wider spacing for wide lines
# (TM2.bR, 5 um beside a run over 50 um) never applies, and a pair's gap meets it anyway.
set top_strap_width 4.8
set top_strap_spacing 5.2
set top_strap_pitch 60.0

# clock tree
set clock_root_mux u_clock_gen.u_root_mux.u_cell
set clock_gate_core u_clock_gen.u_gate_core.u_cell
set clock_gate_half u_clock_gen.u_gate_half.u_cell
set clock_gate_ring u_clock_gen.u_gate_ring.u_cell
set clock_port_buffer sg13g2_buf_8
set clock_port_stage_length 300.0
set clock_partition_buffer sg13g2_buf_16
set clock_delay_buffer sg13g2_buf_4
set clock_chain_stages 2

# Targets are mean insertion at the slow corner, and a step is about one added buffer.
# They are read on placement parasitics, which put the trees 0.05 to 0.17 ns later than
# the extracted layout does. The bulk and clk_half trees aim above 2.55 ns to keep every
# top sink at 2.4 ns or more, and the partition-facing tree aims low enough that its late
# arrival with the 5% derate stays under 3.0 ns.
set clock_target_core 2.72
set clock_target_core_late 2.78
set clock_target_half 2.72
set clock_target_ring 2.55
set clock_target_step 0.14
set clock_sample_size 40
set clock_max_added 16
