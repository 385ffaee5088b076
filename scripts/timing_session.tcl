source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set root [file normalize [file join [file dirname [info script]] ..]]

proc fail {message} {
  puts "$::check_name: FAIL, $message"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail "cannot read $path"
  }
  return $path
}

# libraries
set masters(ring_conc) {RM_IHPSG13_1P_512x32_c2_bm_bist}
set masters(vbc_hub) {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set liberty_files [list $cell_lib($corner)]
foreach master $masters($level) {
  lappend liberty_files [sram_lib $master $corner]
}
foreach file $liberty_files {
  read_liberty [need_file $file]
}

# netlists, the partition first so that the top links its instances to it
read_verilog [need_file $::env(PARTITION_NETLIST)]
if {$level eq "vbc_hub"} {
  read_verilog [need_file $::env(TOP_NETLIST)]
}
link_design $level

# parasitics, each partition copy from the partition's own extraction
set partitions {}
if {$level eq "vbc_hub"} {
  read_spef [need_file $::env(TOP_SPEF)]
  foreach instance [get_cells * -filter "ref_name == ring_conc"] {
    lappend partitions [get_full_name $instance]
  }
  if {[llength $partitions] != 4} {
    fail "found [llength $partitions] ring_conc instances in the top, not 4"
  }
  foreach instance $partitions {
    read_spef -path $instance [need_file $::env(PARTITION_SPEF)]
  }
} else {
  read_spef [need_file $::env(PARTITION_SPEF)]
}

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

# A driver with no load has no parasitics in the extraction and is harmless. Any
# other unannotated driver means the SPEF does not belong to this netlist.
sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $text]} {
  fail "no parasitic annotation report"
}
set missing 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] == 0} {
    fail "unparsed line in the annotation report: $line"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] > 0} {
    puts "unannotated driver with loads: $name"
    incr missing
  }
}
if {$missing > 0} {
  fail "$missing loaded drivers have no parasitics"
}

