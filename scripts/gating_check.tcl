set check_name gating_check
source [file join [file dirname [file normalize [info script]]] session_common.tcl]
read_sdc [need_file $::env(SDC)]

set clock_gate_cell sg13g2_slgcp_1

proc clock_names {object} {
  return [lsort -unique [lmap clock [get_property $object clocks] {get_full_name $clock}]]
}

# the clock that launches a start point of an enable
proc start_clocks {start gate_pin} {
  if {[get_property $start is_port]} {
    set paths [find_timing_paths -from $start -to $gate_pin]
    if {[llength $paths] == 0} {
      return {}
    }
    return [get_full_name [get_property [lindex $paths 0] startpoint_clock]]
  }
  return [clock_names $start]
}

# register clock pins that a net reaches, through buffers and inverters
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property $pin is_hierarchical]} {
        lappend sinks $pin
        continue
      }
      set cell [get_cells -of_objects $pin]
      set library_cell [get_property $cell liberty_cell]
      if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
        lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# clock gates of this level, with their registers and the clocks of their enables
# A gate whose enable is launched by another clock would take a crossing out of the
# register pairs, so one fails the check, as does an enable that no clock launches.
set output [open $::env(OUTPUT) w]
puts $output "gate\tclock\tregisters\tenable_clocks"
set gates 0
set gated 0
set faults 0
foreach gate [get_cells * -filter "ref_name == $clock_gate_cell"] {
  set name [get_full_name $gate]
  set clocks [clock_names [get_pins $name/CLK]]
  if {[llength $clocks] == 0} {
    puts "gating_check: $name has no clock at its CLK pin"
    incr faults
  }
  set gate_pin [get_pins $name/GATE]
  set enable_clocks {}
  foreach start [get_fanin -to $gate_pin -startpoints_only -flat] {
    set launched [start_clocks $start $gate_pin]
    if {[llength $launched] == 0 && ![get_property $start is_port]} {
      continue
    }
    if {[llength $launched] == 0} {
      puts "gating_check: $name has an enable from [get_full_name $start] that no clock launches"
      incr faults
    }
    lappend enable_clocks {*}$launched
  }
  set enable_clocks [lsort -unique $enable_clocks]
  foreach clock $enable_clocks {
    if {[lsearch -exact $clocks $clock] < 0} {
      puts "gating_check: $name on [join $clocks ,] has an enable launched by $clock"
      incr faults
    }
  }
  set registers [llength [clock_sinks [get_nets -of_objects [get_pins $name/GCLK]]]]
  puts $output "$name\t[join $clocks ,]\t$registers\t[join $enable_clocks ,]"
  incr gates
  incr gated $registers
}
close $output

set registers 0
foreach cell [all_registers -cells -edge_triggered] {
  if {[string first / [get_full_name $cell]] < 0} {
    incr registers
  }
}
puts "gating_check: $gates clock gates, $gated clock pins behind them, $registers registers at this level"
if {$faults > 0} {
  fail "$faults faults in the clock gates' enables"
}
puts "gating_check: PASS"
