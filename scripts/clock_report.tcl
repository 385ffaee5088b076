set check_name clock_report
source [file join [file dirname [file normalize [info script]]] timing_session.tcl]
set output $::env(OUTPUT)

set handle [open $output.partial w]
puts $handle [join [list session $level $mode $corner [llength $partitions]] \t]

# clock sinks
proc level_of {name} {
  if {$::level eq "vbc_hub" && [regexp {^(u_ring\d+)/} $name -> instance]} {
    return [list ring_conc $instance]
  }
  return [list $::level $::level]
}

set sinks [get_pins -hierarchical -filter "is_register_clock == 1" *]
if {[llength $sinks] == 0} {
  fail "no register clock pins"
}
array set sink_clocks {}
array set clock_pins_of {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  set sink_clocks($name) $clocks
  lappend clock_pins_of([get_full_name [get_cells -of_objects $pin]]) $name
  puts $handle [join [concat sink $name [level_of $name] [join $clocks ,] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
}

# timed register pairs, from each register's data inputs back to the clock pins that launch into them
proc pair_slack {launch instance launch_clock capture_clock delay} {
  set worst ""
  foreach path [find_timing_paths -from [get_pins $launch] -to [get_cells $instance] -path_delay $delay \
                  -group_path_count 4 -endpoint_path_count 1] {
    if {[get_name [get_property $path startpoint_clock]] ne $launch_clock} continue
    if {[get_name [get_property $path endpoint_clock]] ne $capture_clock} continue
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set divided {clk_half clk_ring}
set crossings {}
set pair_count 0
set crossing_count 0
foreach instance [array names clock_pins_of] {
  set data {}
  foreach pin [get_pins -of_objects [get_cells $instance] -filter "direction == input"] {
    if {![info exists sink_clocks([get_full_name $pin])]} {
      lappend data $pin
    }
  }
  if {[llength $data] == 0} continue
  set launched {}
  foreach start [get_fanin -to $data -startpoints_only -flat -trace_arcs enabled] {
    set start_name [get_full_name $start]
    if {[info exists sink_clocks($start_name)]} {
      lappend launched $start_name
    }
  }
  foreach launch [lsort -unique $launched] {
    foreach capture $clock_pins_of($instance) {
      puts $handle [join [list pair $launch $capture] \t]
      incr pair_count

      # crossings between clk_core and a divided clock carry their slack
      foreach launch_clock $sink_clocks($launch) {
        foreach capture_clock $sink_clocks($capture) {
          if {!(($launch_clock eq "clk_core" && $capture_clock in $divided) ||
                ($capture_clock eq "clk_core" && $launch_clock in $divided))} continue
          set setup [pair_slack $launch $instance $launch_clock $capture_clock max]
          set hold [pair_slack $launch $instance $launch_clock $capture_clock min]
          if {$setup eq ""} {
            set setup none
          }
          if {$hold eq ""} {
            set hold none
          }
          puts $handle [join [list crossing $launch $capture $launch_clock $capture_clock $setup $hold] \t]
          lappend crossings [list $launch $launch_clock $capture $instance $capture_clock]
          incr crossing_count
        }
      }
    }
  }
}

# crossing pairs that each path exception of the constraints names
# An exception through a pin or on a timing arc cannot be decided from its end points.
proc names_match {names pin instance clock} {
  foreach name $names {
    if {$name eq $pin || $name eq $instance || $name eq $clock || [string match "$instance/*" $name]} {
      return 1
    }
  }
  return 0
}
set index 0
foreach exception $::exceptions {
  lassign $exception command named
  set touched 0
  if {$command eq "set_disable_timing" || [llength [dict get $named through]] > 0} {
    set touched undecided
  } else {
    foreach crossing $crossings {
      lassign $crossing launch launch_clock capture instance capture_clock
      set launch_instance [get_full_name [get_cells -of_objects [get_pins $launch]]]
      if {$command eq "set_clock_groups"} {
        set launch_group ""
        set capture_group ""
        foreach group [dict get $named groups] {
          if {$launch_clock in $group} {
            set launch_group $group
          }
          if {$capture_clock in $group} {
            set capture_group $group
          }
        }
        if {$launch_group ne $capture_group} {
          incr touched
        }
        continue
      }
      set from [dict get $named from]
      set to [dict get $named to]
      if {([llength $from] == 0 || [names_match $from $launch $launch_instance $launch_clock]) &&
          ([llength $to] == 0 || [names_match $to $capture $instance $capture_clock])} {
        incr touched
      }
    }
  }
  puts $handle [join [list exception $index $command $touched] \t]
  incr index
}

# flat timing
foreach {check delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  set failing [llength [find_timing_paths -path_delay $delay -group_path_count 1000000 \
                          -endpoint_path_count 1 -slack_max -0.0001]]
  puts $handle [join [list slack $check $worst $total $failing] \t]
}

puts $handle [join [list end [array size sink_clocks] $pair_count $crossing_count] \t]
close $handle
file rename -force $output.partial $output
puts "clock_report: $level $mode $corner, [array size sink_clocks] sinks, $pair_count pairs,\
  $crossing_count crossings, written to $output"
