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
} else {
  extract_parasitics -ext_model_file $extraction_rules -for_timing
  write_timing_model -library_name ${top}_$view $build_dir/${top}_$view.lib
}
