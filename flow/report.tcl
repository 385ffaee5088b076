set report_file $build_dir/$stage.timing.rpt
estimate_parasitics -placement

proc clock_summary {} {
  array set worst {}
  array set total {}
  array set count {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set clock [get_property $path endpoint_clock]
    if {$clock eq ""} continue
    set name [get_name $clock]
    set worst($name) [get_property $path slack]
    set total($name) 0.0
    set count($name) 0
  }
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set clock [get_property $path endpoint_clock]
    if {$clock eq ""} continue
    set name [get_name $clock]
    set total($name) [expr {$total($name) + [get_property $path slack]}]
    incr count($name)
  }
  set lines {}
  foreach name [lsort [array names worst]] {
    lappend lines [format "%-10s WNS %8.3f ns  TNS %10.3f ns  failing endpoints %d" $name $worst($name) $total($name) $count($name)]
  }
  return [join $lines \n]
}

set handle [open $report_file w]
puts $handle "corner $corner, clocks ideal"
puts $handle [clock_summary]
close $handle
report_wns >> $report_file
report_tns >> $report_file
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report_file
report_checks -path_delay min -group_path_count 1 -digits 3 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
puts [exec head -20 $report_file]

# congestion from a first global route, not kept
set_global_routing_layer_adjustment $signal_bottom-$signal_top 0.3
global_route -allow_congestion -congestion_report_file $build_dir/$stage.congestion.rpt -verbose
