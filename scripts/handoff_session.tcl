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
set masters(ring_conc) {RM_IHPSG13_1P_512x32_c2_bm_bist}
set masters(vbc_hub) {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
read_liberty [need_file $cell_lib($corner)]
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
