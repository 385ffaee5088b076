set check_name path_report
source [file join [file dirname [file normalize [info script]]] timing_session.tcl]
set output $::env(OUTPUT)

proc section {name command} {
  puts $::handle "== $name"
  sta::with_output_to_variable text {uplevel #0 $command}
  if {![string match "*Startpoint:*" $text]} {
    fail "no path for $name"
  }
  puts $::handle $text
}

set handle [open $output.partial w]
foreach {check delay} {setup max hold min} {
  section $check [list report_checks -path_delay $delay -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 4]
}

# paths that start at the history memories' clock pins
set memories [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist" *]
if {[llength $memories] == 0} {
  fail "no history memories"
}
set clock_pins [get_pins -of_objects $memories -filter "name == A_CLK"]
foreach {check delay} {setup max hold min} {
  section "history read $check" [list report_checks -from $clock_pins -path_delay $delay -group_path_count 1 \
    -format full_clock_expanded -fields {fanout cap slew} -digits 4]
}
close $handle
file rename -force $output.partial $output
puts "path_report: $level $mode $corner, written to $output"
