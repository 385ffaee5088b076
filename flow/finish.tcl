set stage finish
set stage_input route
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

# Plain fill cells only, since the kit's decap cells break Metal1 spacing (M1.b).
filler_placement $filler_cells
global_connect

check_placement -verbose
check_supplies
save_stage

# hand-off
write_def $build_dir/final.def
write_verilog -remove_cells $filler_cells $build_dir/final.v
file copy -force $build_dir/$stage.lefs $build_dir/final.lefs
set layouts [list $cell_gds]
foreach master $sram_masters {
  lappend layouts [sram_gds $master]
}
foreach partition $partitions {
  lappend layouts [file normalize $partition_dir($partition)/final.gds]
}
set handle [open $build_dir/final.layouts w]
puts $handle [join $layouts \n]
close $handle

# parasitics for timing across the hierarchy, after every layout file is written
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
