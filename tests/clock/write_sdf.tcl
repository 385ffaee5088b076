set check_name clock_alignment_sdf
source [file join [file dirname [file normalize [info script]]] .. .. scripts timing_session.tcl]
set output $::env(OUTPUT)

set options {}
if {[info exists ::env(SDF_OPTIONS)]} {
  set options $::env(SDF_OPTIONS)
}
write_sdf -divider . -digits 4 {*}$options $output.partial
file rename -force $output.partial $output
puts "$check_name: $level $mode $corner, wrote $output"
