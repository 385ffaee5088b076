set check_name clock_alignment_sdf
source [file join [file dirname [file normalize [info script]]] .. .. scripts timing_session.tcl]
set output $::env(OUTPUT)

# The timer leaves out the set and reset arcs, which would otherwise go into the file
# as zero delays.
write_sdf -divider . -digits 4 -compute_unused_arcs $output.partial
file rename -force $output.partial $output
puts "$check_name: $level $mode $corner, wrote $output"
