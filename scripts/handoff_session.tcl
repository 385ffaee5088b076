source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set level $::env(LEVEL)
set corner $::env(CORNER)
set root [file normalize [file join [file dirname [info script]] ..]]

proc fail {message} {
  puts "$::check_name: FAIL, $message"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail "cannot read $path"
  }
  return $path
}

# libraries
# The standard cells are read from the flow platform's Liberty, the one that sign-off times
# with. The kit's own files are a later revision with longer delays, which move the top's
# worst setup slack by more than the tolerance and would hide what the constraints change.
set sign_off_corner(slow) slow_1p08V_125C
set sign_off_corner(typ) typ_1p20V_25C
set sign_off_corner(fast) fast_1p32V_m40C
set masters(ring_conc) {RM_IHPSG13_1P_512x32_c2_bm_bist}
set masters(vbc_hub) {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
read_liberty [need_file $platform_dir/lib/sg13g2_stdcell_$sign_off_corner($corner).lib]
foreach master $masters($level) {
  read_liberty [need_file [sram_lib $master $corner]]
}

# netlists, the partition first so that the top links its four copies to it
read_verilog [need_file $::env(PARTITION_NETLIST)]
if {$level eq "vbc_hub"} {
  read_verilog [need_file $::env(TOP_NETLIST)]
}
link_design $level

proc read_parasitics {} {
  if {$::level ne "vbc_hub"} {
    read_spef [need_file $::env(PARTITION_SPEF)]
    return
  }
  read_spef [need_file $::env(TOP_SPEF)]
  set partitions [get_cells * -filter "ref_name == ring_conc"]
  if {[llength $partitions] != 4} {
    fail "found [llength $partitions] ring_conc instances in the top, not 4"
  }
  foreach instance $partitions {
    read_spef -path [get_full_name $instance] [need_file $::env(PARTITION_SPEF)]
  }
}
