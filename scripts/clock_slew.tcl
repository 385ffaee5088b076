set check_name clock_slew
source [file join [file dirname [file normalize [info script]]] timing_session.tcl]
set output $::env(OUTPUT)

# max_transition of every cell pin, from the Liberty files of this corner
array set pin_limit {}
array set default_limit {}
foreach file $liberty_files {
  set handle [open $file]
  set depth 0
  set cell ""
  set group ""
  set group_depth 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
      set cell $name
      set cell_file($cell) $file
    } elseif {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> kind name] && $cell ne ""} {
      set group $name
      set group_depth $depth
    } elseif {[regexp {^\s*default_max_transition\s*:\s*"?([0-9.eE+-]+)} $line -> value]} {
      set default_limit($file) $value
    } elseif {[regexp {^\s*max_transition\s*:\s*"?([0-9.eE+-]+)} $line -> value] && $group ne ""} {
      set pin_limit($cell/$group) $value
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$group ne "" && $depth <= $group_depth} {
      set group ""
    }
    if {$depth <= 1} {
      set cell ""
    }
  }
  close $handle
  if {![info exists default_limit($file)]} {
    set default_limit($file) ""
  }
}
if {[array size pin_limit] == 0} {
  fail "no max_transition read from $liberty_files"
}

proc liberty_limit {pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set name [get_property $pin lib_pin_name]
  regsub {\[\d+\]$} $name {} bus
  foreach key [list $cell/$name $cell/$bus] {
    if {[info exists ::pin_limit($key)]} {
      return [list $::pin_limit($key) "Liberty max_transition of $cell/$name"]
    }
  }
  if {[info exists ::cell_file($cell)] && $::default_limit($::cell_file($cell)) ne ""} {
    set file $::cell_file($cell)
    return [list $::default_limit($file) "Liberty default_max_transition of [file tail $file]"]
  }
  return {}
}

# clock tree pins, traced from each clock's source through buffers, gates and muxes to the
# register and memory clock pins
array set tree_clock {}
set generated {}
set roots {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    lappend generated $clock
  } else {
    lappend roots $clock
  }
}

# A generated clock's pins are traced before its master's, so that they are judged under
# the generated clock's own limit.
foreach clock [concat $generated $roots] {
  set name [get_name $clock]
  set drivers {}
  foreach source [get_property $clock sources] {
    set source_name [get_full_name $source]
    if {[info exists tree_clock($source_name)]} continue
    set tree_clock($source_name) $name
    lappend drivers $source
  }
  while {[llength $drivers] > 0} {
    set next {}
    foreach driver $drivers {
      foreach load [get_fanout -from $driver -flat -pin_levels 1 -trace_arcs all] {
        set load_name [get_full_name $load]
        if {[info exists tree_clock($load_name)]} continue
        set tree_clock($load_name) $name
        if {[get_property $load is_register_clock]} continue
        foreach out [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
          set out_name [get_full_name $out]
          if {[info exists tree_clock($out_name)]} continue
          set tree_clock($out_name) $name
          lappend next $out
        }
      }
    }
    set drivers $next
  }
}
if {[array size tree_clock] == 0} {
  fail "no clock tree pins found"
}

# every register clock pin on a traced tree
set untraced {}
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1" *] {
  if {![info exists tree_clock([get_full_name $pin])]} {
    lappend untraced [get_full_name $pin]
  }
}
if {[llength $untraced] > 0} {
  set untraced [lsort $untraced]
  fail "$level $mode $corner: [llength $untraced] register clock pins lie on no tree traced from a clock source\
    (first [lindex $untraced 0])"
}

# slew against the limit that applies
set handle [open $output.partial w]
puts $handle [join {pin clock slew limit source} \t]
array set worst {}
array set checked {}
set over 0
foreach name [lsort [array names tree_clock]] {
  set clock $tree_clock($name)
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports $name]
    set limit {}
  } else {
    set limit [liberty_limit $pin]
  }
  if {[info exists clock_path_limit($clock)]} {
    set limit [list $clock_path_limit($clock) "SDC set_max_transition -clock_path on $clock"]
  }
  if {[llength $limit] == 0} {
    if {[llength [get_ports -quiet $name]] > 0} continue
    fail "no transition limit for $name"
  }
  lassign $limit value source
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  puts $handle [join [list $name $clock [format %.4f $slew] $value $source] \t]
  incr checked($clock)
  if {![info exists worst($clock)] || $slew - $value > [lindex $worst($clock) 0] - [lindex $worst($clock) 1]} {
    set worst($clock) [list $slew $value $name $source]
  }
  if {$slew > $value} {
    puts [format "clock_slew: %s %s: %.3f ns over the limit of %.3f ns (%s)" $clock $name $slew $value $source]
    incr over
  }
}
close $handle
file rename -force $output.partial $output

foreach clock [lsort [array names worst]] {
  lassign $worst($clock) slew value name source
  puts [format "clock_slew: %s %s %s %s: %d pins, worst pin %s at %.3f ns against %.3f ns (%s)" \
          $level $mode $corner $clock $checked($clock) $name $slew $value $source]
}
if {$over > 0} {
  fail "$level $mode $corner: $over clock tree pins over their transition limit, listed in $output"
}
puts "clock_slew: PASS, $level $mode $corner, every clock tree pin within its limit, listed in $output"
