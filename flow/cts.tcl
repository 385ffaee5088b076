set stage cts
set stage_input place
set stage_corners {slow fast}
source [file join [file dirname [info script]] open.tcl]
source $flow_dir/summary.tcl
set_routing_layers -signal $signal_bottom-$signal_top -clock $signal_bottom-$signal_top
estimate_parasitics -placement

# the level's own clock structure
if {[file exists $flow_dir/cts_$level.tcl]} {
  source $flow_dir/cts_$level.tcl
}

# tree
set start [clock seconds]
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew {*}$cts_options
puts "clock tree: [expr {[clock seconds] - $start}] s"

if {[info exists spare_plan] && $spare_plan} {
  source $flow_dir/spare_clocks.tcl
}

# The nets above the leaves form the trunk, which is routed wide on the upper layers
# to keep insertion and its spread across corners low.
set block [ord::get_db_block]
set widths {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend widths [$layer getName] [expr {[$layer getName] in $clock_trunk_layers ? "*$clock_trunk_width" : "*1"}]
  }
}
create_ndr -name clock_trunk -width $widths -spacing $widths
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set cell [sta::find_liberty_cell [[[$iterm getInst] getMaster] getName]]
      if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} {
        set leaf 1
        break
      }
    }
  }
  if {!$leaf} {
    $net setNonDefaultRule $trunk_rule
    lappend trunk [$net getName]
  }
}
set_net_routing -layers [join $clock_trunk_layers -] $trunk
puts "clock trunk: [llength $trunk] nets"

# Port budgets follow the tree, so the constraints are read again once it stands.
set ::clock_tree_built 1
read_constraints $sdc_file
estimate_parasitics -placement

# Registers of balanced clocks meet in crossing paths, and the scan clock runs on all of
# their trees, so an earlier tree is delayed at its root until its mean arrival at the
# slow corner lies within half a step of the latest one.
if {[llength $balanced_clocks] > 1} {
  set setup_corner [lindex $stage_corners 0]
  set means {}
  foreach clock $balanced_clocks {
    dict set means $clock [clock_mean_arrival $clock $setup_corner]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  foreach clock $balanced_clocks {
    set port [get_full_name [get_property [get_clocks $clock] sources]]
    set steps 0
    while {$latest - [dict get $means $clock] > $clock_balance_step / 2 && $steps < 20} {
      set root [[[ord::get_db_block] findBTerm $port] getNet]
      insert_buffer -net [$root getName] -buffer_cell $clock_balance_cell \
        -buffer_name ${clock}_balance -net_name ${clock}_balance
      incr steps
      estimate_parasitics -placement
      dict set means $clock [clock_mean_arrival $clock $setup_corner]
    }
    puts [format "%s: %d root delays, mean arrival %.3f ns against %.3f" $clock $steps [dict get $means $clock] $latest]
  }
  detailed_placement
  estimate_parasitics -placement
}

# A level may clock capture registers one buffer later than their tree, where they take
# a memory's read data and the paths from them have room.
if {[info exists late_capture_registers]} {
  set leaves [dict create]
  foreach pattern $late_capture_registers {
    foreach pin [get_pins -of_objects [get_cells $pattern] -filter "is_clock"] {
      dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  dict for {net pins} $leaves {
    insert_buffer -buffer_cell $late_capture_cell -load_pins $pins -buffer_name late_capture -net_name late_capture
  }
  puts "late capture: [dict size $leaves] leaf nets, [llength [concat {*}[dict values $leaves]]] registers"
  detailed_placement
  estimate_parasitics -placement
}

# setup and hold at both corners
set start [clock seconds]
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
puts "timing repair: [expr {[clock seconds] - $start}] s"
detailed_placement
global_connect

check_placement -verbose
check_supplies
save_stage

estimate_parasitics -placement
stage_summary
report_cts -out_file $build_dir/cts.tree.rpt
