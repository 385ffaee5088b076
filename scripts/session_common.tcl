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
set liberty_files [list $cell_lib($corner)]
foreach master $masters($level) {
  lappend liberty_files [sram_lib $master $corner]
}
foreach file $liberty_files {
  read_liberty [need_file $file]
}

# netlists, the partition first so that the top links its four copies to it
read_verilog [need_file $::env(PARTITION_NETLIST)]
if {$level eq "vbc_hub"} {
  read_verilog [need_file $::env(TOP_NETLIST)]
}
link_design $level

# parasitics, each partition copy from the partition's own extraction
proc read_parasitics {} {
  if {$::level ne "vbc_hub"} {
    read_spef [need_file $::env(PARTITION_SPEF)]
    return {}
  }
  read_spef [need_file $::env(TOP_SPEF)]
  set partitions {}
  foreach instance [get_cells * -filter "ref_name == ring_conc"] {
    lappend partitions [get_full_name $instance]
  }
  if {[llength $partitions] != 4} {
    fail "found [llength $partitions] ring_conc instances in the top, not 4"
  }
  foreach instance $partitions {
    read_spef -path $instance [need_file $::env(PARTITION_SPEF)]
  }
  return $partitions
}

# A driver with no load has no parasitics in the extraction and is harmless. Any
# other unannotated driver means the SPEF does not belong to this netlist.
proc check_annotation {} {
  sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found \d+ unannotated drivers} $text]} {
    fail "no parasitic annotation report"
  }
  set missing 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    # OpenSTA takes no port in get_nets -of_objects, so a port's net is found by its name.
    if {[llength [get_pins -quiet $name]] == 1} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
      set net [get_nets -quiet $name]
    } else {
      fail "unparsed line in the annotation report: $line"
    }
    if {[llength $net] == 0} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      puts "unannotated driver with loads: $name"
      incr missing
    }
  }
  if {$missing > 0} {
    fail "$missing loaded drivers have no parasitics"
  }
}
