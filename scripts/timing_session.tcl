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
set ::clock_tree_built 1
set sdc_file $root/constraints/$level.$mode.sdc
if {[info exists ::env(MEASURE_SDC)] && $::env(MEASURE_SDC) ne ""} {
  set sdc_file $::env(MEASURE_SDC)
}
read_sdc [need_file $sdc_file]

check_annotation

