set stage abstract
set view $::env(VIEW)

# The views are written from constraints without set_driving_cell, whose input
# slews would otherwise be counted into every arc of the model.
set source_sdc $::env(SDC)
set handle [open $source_sdc]
set lines [split [read $handle] \n]
close $handle
set model_sdc $::env(BUILD_DIR)/abstract.sdc
set handle [open $model_sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $handle
set ::env(SDC) $model_sdc

# Each timing view is written in a session with its own corner alone, since with several
# loaded every view would take the slow corner's clock-to-output.
set stage_input finish
set ::clock_tree_built 1
if {$view ne "lef"} {
  set corner_override $view
}
source [file join [file dirname [info script]] open.tcl]

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$top.lef

  # The keep-out holds no cells, wires or grid, so the obstructions stop short of it and the
  # chip can route and place there.
  if {[info exists keepout_size]} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die_x1 [expr {[$die xMax] / double($dbu)}]
    set die_y1 [expr {[$die yMax] / double($dbu)}]
    set keepout_x0 [expr {$die_x1 - $keepout_size}]
    set handle [open $build_dir/$top.lef]
    set lines [split [read $handle] \n]
    close $handle
    set carved {}
    set count 0
    foreach line $lines {
      if {[regexp {^(\s*)RECT\s+0\s+0\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1]
          && abs($x1 - $die_x1) < 0.001 && abs($y1 - $die_y1) < 0.001} {
        lappend carved [format "%sRECT 0 %.3f %.3f %.3f ;" $indent $keepout_size $die_x1 $die_y1]
        lappend carved [format "%sRECT 0 0 %.3f %.3f ;" $indent $keepout_x0 $keepout_size]
        incr count
      } else {
        lappend carved $line
      }
    }
    if {$count == 0} {
      puts "FLOW FAIL: no obstruction of the whole outline in $top.lef to carve the keep-out from"
      exit 1
    }
    set handle [open $build_dir/$top.lef w]
    puts -nonewline $handle [join $carved \n]
    close $handle
    puts "abstract: keep-out carved out of $count obstruction layers"
  }
} else {
  extract_parasitics -ext_model_file $extraction_rules -for_timing
  write_timing_model -library_name ${top}_$view $build_dir/${top}_$view.lib
}
