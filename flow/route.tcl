set stage route
set stage_input cts
set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source $flow_dir/summary.tcl
set_routing_layers -signal $signal_bottom-$signal_top -clock $signal_bottom-$signal_top
set block [ord::get_db_block]

proc add_diode {net x y name} {
  set diode [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::diode_cell] $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

# Wires that cross into or out of a hardened block are not seen whole by the antenna
# check on either side, so they get a diode at the gate inside and outside.
set diodes 0
if {[info exists input_port_diodes] && $input_port_diodes} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        add_diode $net {*}[[$iterm getInst] getLocation] port_diode_[incr diodes]
        break
      }
    }
  }
}

# At a level that holds partitions, every partition input gets a diode just outside
# its pin, past the halo, and every gate that a partition drives gets one beside it.
set partition_diodes 0
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [macro_instances] {
  if {[lsearch -exact $partitions [[$inst getMaster] getName]] < 0} {
    continue
  }
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set edges [list \
        [expr {$pin_x - [$outline xMin]}] [list [expr {[$outline xMin] - $halo}] $pin_y] \
        [expr {[$outline xMax] - $pin_x}] [list [expr {[$outline xMax] + $halo}] $pin_y] \
        [expr {$pin_y - [$outline yMin]}] [list $pin_x [expr {[$outline yMin] - $halo}]] \
        [expr {[$outline yMax] - $pin_y}] [list $pin_x [expr {[$outline yMax] + $halo}]]]
      set place [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
      add_diode $net {*}$place partition_diode_[incr partition_diodes]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && $load ne $iterm} {
          add_diode $net {*}[[$load getInst] getLocation] partition_diode_[incr partition_diodes]
        }
      }
    }
  }
}
incr diodes $partition_diodes
if {$diodes > 0} {
  puts "diodes at ports and partitions: $diodes ($partition_diodes at partitions)"
  global_connect
  detailed_placement
  check_placement
}

# global route
set_global_routing_layer_adjustment $signal_bottom-$signal_top $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set start [clock seconds]
global_route -congestion_report_file $build_dir/route.congestion.rpt -verbose
puts "global route: [expr {[clock seconds] - $start}] s"

# repair on the global routes
estimate_parasitics -global_routing
set start [clock seconds]
global_route -start_incremental
repair_timing -setup_margin $setup_margin -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route.congestion.rpt
puts "repair on global routes: [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing
stage_summary global_route
if {[worst_negative_slack -max] < $route_slack_floor} {
  fail "setup misses by [format %.3f [worst_negative_slack -max]] ns on the global routes, so detailed routing is not started"
}

# antennas
set start [clock seconds]
repair_antennas $diode_cell
check_antennas -report_file $build_dir/route.antenna_global.rpt
puts "antenna repair: [expr {[clock seconds] - $start}] s"

# detailed route
set start [clock seconds]
detailed_route -output_drc $build_dir/route.drc.rpt
puts "detailed route: [expr {[clock seconds] - $start}] s"
check_antennas -report_file $build_dir/route.antenna.rpt

# The database and DEF are written before extraction, which would drop the router's patches.
save_stage

extract_parasitics -ext_model_file $extraction_rules -for_timing
stage_summary
