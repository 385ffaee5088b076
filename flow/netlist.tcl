set stage netlist
set stage_input $::env(STAGE_INPUT)
source [file join [file dirname [info script]] open.tcl]

write_verilog $build_dir/$stage_input.v
