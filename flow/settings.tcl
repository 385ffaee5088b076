set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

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
set clock_layer Metal5

# placement
set place_density 0.62
set macro_halo 10.0
