source [file join [file dirname [file normalize [info script]]] session_common.tcl]

set mode $::env(MODE)
set partitions [read_parasitics]

# constraints with the clocks propagated
# Clock-path transition limits are noted on their way into the timer, which keeps no
# record of them that a script can read back.
array set clock_path_limit {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set values [lsearch -all -inline -regexp $args {^[0-9.]+$}]
    set objects [lindex $args end]
    foreach clock [get_clocks -quiet $objects] {
      set ::clock_path_limit([get_name $clock]) [lindex $values 0]
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
# Path exceptions are noted the same way, with the objects that they name, so that a report
# can tell which timed pairs they touch.
set ::exceptions {}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups set_disable_timing} {
  rename $command sdc_$command
  proc $command {args} "note_exception $command \$args; uplevel 1 \[list sdc_$command {*}\$args\]"
}
proc note_exception {command arguments} {
  set named {from {} to {} through {} groups {}}
  set key ""
  foreach argument $arguments {
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $argument -> edge which]} {
      set key $which
      continue
    }
    if {$argument eq "-group"} {
      set key group
      continue
    }
    if {[string match -* $argument]} {
      set key ""
      continue
    }
    if {$key eq ""} continue
    set names {}
    foreach object $argument {
      if {[catch {get_full_name $object} name] && [catch {get_name $object} name]} {
        set name $object
      }
      lappend names $name
    }
    if {$key eq "group"} {
      dict lappend named groups $names
    } else {
      dict set named $key [concat [dict get $named $key] $names]
    }
  }
  lappend ::exceptions [list $command $named]
}
# Ports held by case analysis are noted too, for the clock gates' test pins in shift.
set ::held_ports {}
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {value objects} {
  foreach object $objects {
    if {[catch {get_full_name $object} name]} {
      set name $object
    }
    foreach port [get_ports -quiet $name] {
      lappend ::held_ports [get_full_name $port]
    }
  }
  uplevel 1 [list sdc_set_case_analysis $value $objects]
}
set ::clock_tree_built 1
# A release may carry its own constraints for a mode, named by CONSTRAINTS.
set sdc_file $root/constraints/$level.$mode.sdc
if {[info exists ::env(CONSTRAINTS)] && [file exists $root/constraints/$::env(CONSTRAINTS).$mode.sdc]} {
  set sdc_file $root/constraints/$::env(CONSTRAINTS).$mode.sdc
}
if {[info exists ::env(MEASURE_SDC)] && $::env(MEASURE_SDC) ne ""} {
  set sdc_file $::env(MEASURE_SDC)
}
read_sdc [need_file $sdc_file]

# clock gate test pins free in shift
# A held port whose buffer tree reaches clock gates is held at its other loads instead, so that
# the scan flip-flops still shift while the gates' test pins and their paths are timed.
if {$mode eq "shift"} {
  foreach port_name [lsort -unique $::held_ports] {
    set port [get_ports $port_name]
    array unset seen
    set seen($port_name) 1
    set drivers [list $port]
    set held {}
    set free {}
    while {[llength $drivers] > 0} {
      set next {}
      foreach driver $drivers {
        foreach load [get_fanout -from $driver -flat -pin_levels 1 -trace_arcs all] {
          set name [get_full_name $load]
          if {[info exists seen($name)] || [get_property $load is_port]} continue
          set seen($name) 1
          set cell [get_cells -of_objects $load]
          set lib_cell [get_lib_cells -of_objects $cell]
          # The timer gives no query for Liberty's clock_gate_test_pin, so any input of a
          # clock gate but its clock is taken as the test pin.
          if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
            foreach out [get_pins -of_objects $cell -filter "direction == output"] {
              set seen([get_full_name $out]) 1
              lappend next $out
            }
          } elseif {[get_property $lib_cell is_clock_gate] && ![get_property $load is_clock]} {
            lappend free $load
          } else {
            lappend held $load
          }
        }
      }
      set drivers $next
    }
    if {[llength $free] == 0} continue

    array unset loads_at
    foreach load $held {
      set value [sta::pin_sim_logic_value $load]
      if {$value ni {0 1}} {
        fail "[get_full_name $load] on the tree of held port $port_name is at $value"
      }
      lappend loads_at($value) $load
    }
    unset_case_analysis $port
    foreach value [array names loads_at] {
      sdc_set_case_analysis $value $loads_at($value)
    }
    puts "$check_name: $port_name held at its [llength $held] loads but not at [llength $free] clock gate test pins"
  }
}

check_annotation

# every register clock pin clocked
set unclocked {}
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1" *] {
  if {[llength [get_property $pin clocks]] == 0} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked] > 0} {
  set unclocked [lsort $unclocked]
  foreach name [lrange $unclocked 0 19] {
    puts "$check_name: no clock at $name"
  }
  fail "$level $mode $corner: [llength $unclocked] register clock pins carry no clock (first [lindex $unclocked 0])"
}

