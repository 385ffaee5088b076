set check_name reach_report
source [file join [file dirname [file normalize [info script]]] timing_session.tcl]
set output $::env(OUTPUT)
file delete -force $output
set reach 0.7
if {[info exists ::env(REACH)] && $::env(REACH) ne ""} {
  set reach $::env(REACH)
}
if {![string is double -strict $reach] || $reach <= 0} {
  fail "reach $reach is not a positive time"
}

# units of the level
# The netlists are flat, so a unit is the part of a cell's name before its first dot. Cells
# that synthesis made for a unit without keeping its name carry it as _<unit>_<n>_.
array set units {}
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  regsub {^u_ring\d+/} $name {} name
  if {[regexp {^([A-Za-z_][A-Za-z0-9_]*(\[\d+\])?)\.} $name -> unit]} {
    set units($unit) 1
  }
}
if {[array size units] == 0} {
  fail "no unit names in the netlist"
}

proc split_copy {name} {
  foreach copy $::partitions {
    if {[string match "$copy/*" $name]} {
      return [list $copy ring_conc [string range $name [string length $copy/] end]]
    }
  }
  return [list - $::level $name]
}

# A clock gate that synthesis placed in a level's own module belongs to the unit whose
# registers it clocks, traced through the tree's buffers and any further gates.
proc gated_units {cell} {
  array set seen {}
  set drivers [get_pins -of_objects $cell -filter "direction == output"]
  set found {}
  while {[llength $drivers] > 0} {
    set next {}
    foreach driver $drivers {
      foreach load [get_fanout -from $driver -flat -pin_levels 1 -trace_arcs all] {
        set name [get_full_name $load]
        if {[info exists seen($name)] || [get_property $load is_port]} continue
        set seen($name) 1
        set load_cell [get_cells -of_objects $load]
        set lib_cell [get_lib_cells -of_objects $load_cell]
        if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter] ||
            [get_property $lib_cell is_clock_gate]} {
          foreach out [get_pins -of_objects $load_cell -filter "direction == output"] {
            if {![info exists seen([get_full_name $out])]} {
              set seen([get_full_name $out]) 1
              lappend next $out
            }
          }
        } elseif {[get_property $load is_register_clock]} {
          lappend found [unit_of_name [lindex [split_copy [get_full_name $load_cell]] 2]]
        }
      }
    }
    set drivers $next
  }
  return [lsort -unique $found]
}

proc unit_of_name {name} {
  if {[regexp {^([A-Za-z_][A-Za-z0-9_]*(\[\d+\])?)\.} $name -> unit] && [info exists ::units($unit)]} {
    return $unit
  }
  if {[regexp {^_(.+)_\d+_$} $name -> unit] && [info exists ::units($unit)]} {
    return $unit
  }
  if {[string match spare_* $name]} {
    return spare
  }
  if {[string match scan_lockup_* $name]} {
    return scan
  }
  if {[string match {clockgate$_*} $name]} {
    return clockgate
  }
  # registers of the level's own module keep their RTL names
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*(\[\d+\])*\$_(S?DFF|DLATCH)} $name]} {
    return own
  }
  return ""
}

proc classify {pin} {
  if {[get_property $pin is_port]} {
    return [list - port]
  }
  set cell [get_cells -of_objects $pin]
  lassign [split_copy [get_full_name $cell]] copy owner name
  set unit [unit_of_name $name]
  if {$unit eq "clockgate"} {
    if {![get_property [get_lib_cells -of_objects $cell] is_clock_gate]} {
      return [list $copy ""]
    }
    set gated [gated_units $cell]
    set unit [expr {[llength $gated] == 1 && [lindex $gated 0] ne "" ? [lindex $gated 0] : "own"}]
  }
  if {$unit eq "own"} {
    set unit $owner
  }
  return [list $copy $unit]
}

proc clock_name {clock} {
  if {$clock eq ""} {
    return -
  }
  return [get_name $clock]
}

# worst path of every setup, recovery and gating check under the reach
set worst_paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
if {[llength $worst_paths] == 0} {
  fail "$level $mode $corner: the timer reports no setup path"
}
set worst [get_property [lindex $worst_paths 0] slack]

set ends [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
  -slack_max $reach -sort_by_slack]
array set kept {}
foreach path_end $ends {
  set slack [get_property $path_end slack]
  if {$slack >= $reach} continue
  set name [get_full_name [get_property $path_end endpoint]]
  if {![info exists kept($name)] || $slack < [lindex $kept($name) 0]} {
    set kept($name) [list $slack $path_end]
  }
}

set rows {}
set unclassified {}
foreach name [array names kept] {
  lassign $kept($name) slack path_end
  set pin [get_property $path_end endpoint]
  # the path kept must carry the endpoint's own worst slack, over every path group
  set endpoint_slack [get_property $pin slack_max]
  if {abs($endpoint_slack - $slack) > 1e-4} {
    fail "$name: worst path slack $slack but endpoint slack $endpoint_slack"
  }
  lassign [classify $pin] copy unit
  if {$unit eq ""} {
    lappend unclassified $name
    continue
  }
  set check [$path_end check_role]
  if {[$path_end is_path_delay]} {
    set check "path delay"
  }
  lappend rows [list $slack [join [list endpoint $name $unit $copy $check [format %.4f $slack] \
    [get_full_name [get_property $path_end startpoint]] \
    [clock_name [get_property $path_end startpoint_clock]] [clock_name [get_property $path_end endpoint_clock]]] \t]]
}
if {[llength $unclassified] > 0} {
  foreach name [lrange [lsort $unclassified] 0 9] {
    puts "$check_name: no unit for $name"
  }
  fail "$level $mode $corner: no unit for [llength $unclassified] of the endpoints under the reach"
}

set handle [open $output.partial w]
puts $handle [join [list session $level $mode $corner $reach [llength $partitions]] \t]
puts $handle [join {field endpoint unit copy check slack startpoint launch capture} \t]
foreach row [lsort -real -index 0 [lsort -index 1 $rows]] {
  puts $handle [lindex $row 1]
}
puts $handle [join [list total [llength $rows] [format %.4f $worst]] \t]
close $handle
file rename -force $output.partial $output
puts "reach_report: $level $mode $corner, [llength $rows] endpoints under $reach ns, worst [format %.4f $worst] ns, written to $output"
