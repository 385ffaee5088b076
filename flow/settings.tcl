set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Sign-off reads the layout with the flow platform's technology LEF, whose via rules
# and TopMetal1 pitch differ from the kit's, so the layout is made with the same file.
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef

# corners
set corner_names {slow typ fast}
set cell_lib(slow) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(typ) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib(fast) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_suffix(slow) slow_1p08V_125C
set sram_suffix(typ) typ_1p20V_25C
set sram_suffix(fast) fast_1p32V_m55C

proc sram_lef {master} {
  return $::kit/sg13g2_sram/lef/$master.lef
}

proc sram_lib {master corner} {
  return $::kit/sg13g2_sram/lib/${master}_$::sram_suffix($corner).lib
}

proc sram_gds {master} {
  return $::kit/sg13g2_sram/gds/$master.gds
}
set cell_gds $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set extraction_rules $platform_dir/rcx_patterns.rules

# cells
set site CoreSite
set site_width 0.48
set row_height 3.78
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Scan flops are swapped in by script and the lockup latches and hold delay cells
# come from layout, so synthesis gets none of them. The clock gates are the ones the
# RTL instantiates (sg13g2_slgcp_1), so the other gate type is barred everywhere.
set dont_use_common {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set dont_use_synthesis [concat $dont_use_common {sg13g2_sdf* sg13g2_dl*}]
set dont_use_layout [concat $dont_use_common {sg13g2_sdf* sg13g2_dlh* sg13g2_dll*}]

# routing
set signal_bottom Metal2
set track_pitch_x 0.48
set track_pitch_y 0.42

# placement
set place_density 0.62
set macro_halo 10.0

# port buffers
set input_port_buffer sg13g2_buf_2
set output_port_buffer sg13g2_buf_4

# clock tree
# The kit's fanout limit of 8 holds on clock nets too, so no sink cluster is larger.
set cts_cluster_size 8
set cts_max_skew 0.2
set cts_options {}
set clock_trunk_layers {Metal4 Metal5}
set clock_trunk_width 2
set balanced_clocks {}
set clock_balance_cell sg13g2_buf_2
set clock_balance_step 0.1

# timing repair
# Hold on the global routes is aimed 50 ps further than after the tree, since the
# extraction after detailed routing read about that much less at the fast corner.
set setup_margin 0.0
set hold_margin 0.1
set route_hold_margin 0.15

# Detailed routing starts only from global routes whose setup slack is above the floor.
set route_slack_floor -0.1

# routing stage
# Metal2 and Metal3 are held back most, since crowding them slows detailed routing.
set route_adjustment 0.15
set route_layer_adjustments {Metal2 0.65 Metal3 0.5}
set diode_cell sg13g2_antennanp
set filler_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
