set check_name handoff_sdc
source [file join [file dirname [file normalize [info script]]] session_common.tcl]
read_parasitics

# committed constraints, as sign-off reads them on the routed block
set ::clock_tree_built 1
cd $root
foreach file $::env(SDC_FILES) {
  read_sdc [need_file $file]
}

# mean-arrival references at this corner
foreach clock $::env(CLOCKS) {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    fail "at_mean_arrival $clock gave no reference pin ($words)"
  }
  set pin [get_full_name [lindex $words $at+1]]
  if {[llength [get_pins -quiet $pin]] != 1} {
    fail "reference pin $pin of $clock does not name exactly one pin"
  }
  puts "handoff_sdc: reference $clock $pin"
  puts "handoff_sdc: mean $clock [format %.6f [mean_clock_arrival $clock]]"
}
puts "handoff_sdc: done"
