proc corner_names {} {
  return [lmap scene [sta::scenes] {$scene name}]
}

proc worst_slack_at {side corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}

proc failing_endpoints {side corner} {
  return [llength [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
}

# {corner {times}}: the rising-edge registers' clock arrivals, midway between early and
# late as sign-off reads them. Macros and clock gates are left out.
proc register_arrivals {clock {corners {}}} {
  if {$corners eq ""} {
    set corners [corner_names]
  }
  set clock [lindex [get_clocks $clock] 0]
  set head "([get_name $clock] ^) r "
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
      continue
    }
    foreach corner $corners {
      with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
      set at [string first $head $text]
      if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
        dict lappend found $corner [expr {($early + $late) / 2}]
      }
    }
  }
  return $found
}

proc clock_mean_arrival {clock corner} {
  set times [dict get [register_arrivals $clock $corner] $corner]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc clock_lines {} {
  set lines {}
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  set window {}
  foreach clock $clocks {
    dict for {corner times} [register_arrivals $clock] {
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      lappend lines [format "%-9s %-5s registers %5d  insertion %.3f to %.3f ns  mean %.3f  spread %.3f" \
        $clock $corner [llength $times] $low $high $mean [expr {$high - $low}]]
      dict lappend window $corner $low $high
    }
  }
  if {[llength $clocks] > 1} {
    dict for {corner times} $window {
      lappend lines [format "%-9s %-5s all registers of [join $clocks {, }] within %.3f ns" \
        all $corner [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    }
  }
  return $lines
}

proc stage_summary {{name {}}} {
  if {$name eq ""} {
    set name $::stage
  }
  set report $::build_dir/$name.timing.rpt
  set lines {}
  foreach corner [corner_names] {
    lappend lines [format "%-5s setup WNS %8s ns  TNS %9.3f ns  failing %5d    hold WNS %8s ns  TNS %9.3f ns  failing %5d" $corner \
      [worst_slack_at max $corner] [total_negative_slack -max -scene $corner] [failing_endpoints max $corner] \
      [worst_slack_at min $corner] [total_negative_slack -min -scene $corner] [failing_endpoints min $corner]]
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    lappend lines {*}[clock_lines]
  }
  lappend lines [format "cell area %.0f um2" [cell_area]]

  set handle [open $report w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
  foreach corner [corner_names] {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

proc cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}
