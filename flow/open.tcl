set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source $flow_dir/settings.tcl
source $flow_dir/$level.tcl
source $flow_dir/checks.tcl

proc read_views {corner} {
  read_liberty $::cell_lib($corner)
  foreach master $::sram_masters {
    read_liberty [sram_lib $master $corner]
  }
  foreach partition $::partitions {
    read_liberty $::partition_dir($partition)/${partition}_$corner.lib
  }
}

proc lef_files {} {
  set files [list $::tech_lef $::cell_lef]
  foreach master $::sram_masters {
    lappend files [sram_lef $master]
  }
  foreach partition $::partitions {
    lappend files [file normalize $::partition_dir($partition)/$partition.lef]
  }
  return $files
}

# design
if {$stage_input eq "synth"} {
  foreach file [lef_files] {
    read_lef $file
  }
  read_views $corner
  read_verilog $build_dir/synth.v
  link_design $top
} else {
  read_views $corner
  read_db $build_dir/$stage_input.odb
}

# constraints and wires
read_constraints $sdc_file
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use_layout
