set stage place
set stage_input pdn
source [file join [file dirname [info script]] open.tcl]
set_routing_layers -signal $signal_bottom-$signal_top -clock $signal_bottom-$signal_top

# global placement
set start [clock seconds]
global_placement -timing_driven -routability_driven -density $place_density
puts "global placement: [expr {[clock seconds] - $start}] s"

# chains are stitched by location once the flops have places
if {[file exists $flow_dir/scan_stitch.tcl]} {
  source $flow_dir/scan_stitch.tcl
}

# electrical repair and legal places
estimate_parasitics -placement
repair_design
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
detailed_placement
global_connect

check_placement -verbose
check_macros
check_supplies
check_constraints
report_design_area
save_stage

source $flow_dir/report.tcl
