set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source $flow_dir/settings.tcl
source $flow_dir/$level.tcl
source $flow_dir/checks.tcl

proc read_views {corner args} {
  read_liberty {*}$args $::cell_lib($corner)
  foreach master $::sram_masters {
    read_liberty {*}$args [sram_lib $master $corner]
  }
  foreach partition $::partitions {
    read_liberty {*}$args $::partition_dir($partition)/${partition}_$corner.lib
  }
}

# Stages that repair timing load every corner named in stage_corners, the slow one first.
proc load_views {} {
  if {![info exists ::stage_corners] || [llength $::stage_corners] < 2} {
    read_views $::corner
    return
  }
  define_corners {*}$::stage_corners
  foreach corner $::stage_corners {
    read_views $corner -corner $corner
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
  load_views
  read_verilog $build_dir/synth.v
  link_design $top
} else {
  load_views
  read_db $build_dir/$stage_input.odb
}

# constraints and wires
read_constraints $sdc_file
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use_layout
