set stage route
set stage_input eco_edit
set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source $flow_dir/summary.tcl
set_routing_layers -signal $signal_bottom-$signal_top -clock $signal_bottom-$signal_top
set block [ord::get_db_block]
set eco_setup_margin 0.5
set eco_hold_margin 0.05
set eco_slew_margin 30

# incremental global route
# The edit was made in the session before the proof, so the router is shown each net
# that it touched by reconnecting one pin, and the net's old wires are removed.
set_global_routing_layer_adjustment $signal_bottom-$signal_top $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set handle [open $build_dir/eco_nets.txt]
set touched [split [string trim [read $handle]] \n]
close $handle

set start [clock seconds]
global_route -start_incremental
set rerouted 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "touched net $name is not in the database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
  incr rerouted
}
global_route -end_incremental -congestion_report_file $build_dir/route.congestion.rpt
puts "incremental global route of $rerouted nets: [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing
stage_summary eco_global_route

# repair of the new logic
# The cells of the start are held as they are and locked in place for the rest of the
# stage, so repair sizes and buffers only the new cells and the nets they drive or load,
# and the legalizer and antenna repair move only new cells.
set start_cells {}
set start_places [dict create]
foreach inst [$block getInsts] {
  if {![string match eco_* [$inst getName]]} {
    lappend start_cells $inst
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
}

proc moved_start_cells {step} {
  set moved {}
  foreach inst $::start_cells {
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $::start_places [$inst getName]]} {
      lappend moved [$inst getName]
    }
  }
  puts "start cells moved after $step: [llength $moved] [lrange $moved 0 4]"
  return $moved
}
set unlock {}
foreach inst $start_cells {
  $inst setDoNotTouch 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unlock $inst
  }
}

# Nets that the edit left alone are held too, or repair buffers released nets whose
# global routes only estimate their routed wires.
set held_nets {}
set touched_names [dict create]
foreach name $touched {
  dict set touched_names $name 1
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $touched_names [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "nets held: [llength $held_nets], touched by the edit: [llength $touched]"
set start [clock seconds]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route.congestion.rpt
puts "repair on global routes: [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
stage_summary eco_repair

# antennas and detailed route
set start [clock seconds]
repair_antennas $diode_cell
detailed_route -output_drc $build_dir/route.drc.rpt
puts "detailed route: [expr {[clock seconds] - $start}] s"
extract_parasitics -ext_model_file $extraction_rules -for_timing
stage_summary eco_detailed_route

# repair on the extracted wires
# The global routes read the new nets' delays short, so setup, hold, slew and load are
# repaired again on the extracted layout, at least once, and the changed nets routed anew.
# Setup is aimed 0.5 ns and slew and load 30% inside their limits, since sign-off, with
# maximum RC and its derates, read a new cell's long net 0.42 ns slower and over the slew
# limit where the router's extraction had +0.30 ns. Hold is aimed 0.05 ns past zero rather
# than the flow's 0.1 ns, which padded 365 paths that the ECO does not touch and that
# sign-off had passed at +0.091 ns.
proc worst_over_corners {side} {
  set worst ""
  foreach corner [corner_names] {
    set slack [worst_slack_at $side $corner]
    if {$slack ne "none" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

for {set round 1} {$round <= 3} {incr round} {
  set setup_slack [worst_over_corners max]
  set hold_slack [worst_over_corners min]
  if {$round > 1 && $setup_slack >= $eco_setup_margin && $hold_slack >= $eco_hold_margin} {
    break
  }
  puts "round $round of repair on extracted wires: setup [format %.3f $setup_slack] ns, hold [format %.3f $hold_slack] ns"
  set start [clock seconds]
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/route.congestion.rpt
  repair_antennas $diode_cell
  detailed_route -output_drc $build_dir/route.drc.rpt
  extract_parasitics -ext_model_file $extraction_rules -for_timing
  puts "round $round: [expr {[clock seconds] - $start}] s"
  stage_summary eco_round_$round
}
foreach inst $start_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $unlock {
  $inst setPlacementStatus PLACED
}
if {[llength [moved_start_cells repair]] > 0} {
  fail "cells of the start moved in the ECO"
}

# Extraction drops the router's patches, so the last detailed route puts them back
# before the database and DEF are written.
detailed_route -output_drc $build_dir/route.drc.rpt
check_antennas -report_file $build_dir/route.antenna.rpt
save_stage
extract_parasitics -ext_model_file $extraction_rules -for_timing
stage_summary
