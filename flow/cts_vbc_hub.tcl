set block [ord::get_db_block]

proc clock_point {object} {
  set box [$object getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A buffer at x y that takes net and drives a new clock net. The net must not share the
# buffer's name, since a parasitics reader then takes the net's nodes for the buffer's
# pins and leaves the net without wires.
proc clock_buffer {name master net x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# A chain of count buffers from x y to the centre of the loads, where the last one
# stands as the root of their tree. A single buffer stays at x y.
proc clock_chain {name master count net x y loads} {
  set points [lmap iterm $loads {clock_point [$iterm getInst]}]
  set centre_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  for {set k 1} {$k <= $count} {incr k} {
    set share [expr {$count > 1 ? double($k - 1) / ($count - 1) : 0.0}]
    set net [clock_buffer ${name}_$k $master $net \
      [expr {$x + $share * ($centre_x - $x)}] [expr {$y + $share * ($centre_y - $y)}]]
  }
  return $net
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# the register and macro clock pins on a net, without the partitions' and the buffers'
proc register_loads {net partitions} {
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] || [lsearch -exact $partitions [$master getName]] >= 0} {
      continue
    }
    if {[sta::find_liberty_cell [$master getName]] ne "NULL" && [[sta::find_liberty_cell [$master getName]] is_buffer]} {
      continue
    }
    lappend loads $iterm
  }
  return $loads
}

proc gate_output {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "clock structure: no instance $name"
  }
  return [[$inst findITerm GCLK] getNet]
}

set gate_core [gate_output $clock_gate_core]
set gate_half [gate_output $clock_gate_half]
set gate_ring [gate_output $clock_gate_ring]
lassign [clock_point [$block findInst $clock_root_mux]] clock_gen_x clock_gen_y

# port trunk
# The clk_core pin is on the north edge and clock_gen at mid-height, so the trunk
# is a chain of equal stages between them.
set port [$block findBTerm clk_core]
set net [$port getNet]
set loads [$net getITerms]
lassign [clock_point $port] port_x port_y
set span [expr {abs($port_x - $clock_gen_x) + abs($port_y - $clock_gen_y)}]
set stages [expr {max(1, int(ceil($span / $clock_port_stage_length)))}]
for {set k 1} {$k <= $stages} {incr k} {
  set share [expr {double($k) / ($stages + 1)}]
  set net [clock_buffer clock_port_$k $clock_port_buffer $net \
    [expr {$port_x + $share * ($clock_gen_x - $port_x)}] [expr {$port_y + $share * ($clock_gen_y - $port_y)}]]
}
move_loads $loads $net

# partition clock pins
# Each gate reaches the partitions' pins of its clock through one driver at clock_gen
# and one tap for each pair of neighbouring partitions. A tap stands at the column
# edge midway between its pair, so that both of its wires are of one length, and the
# taps lie about as far north as south of clock_gen. The clk_core and clk_ring trees
# are built alike, side by side, so that they arrive together.
set stack {}
foreach inst [macro_instances] {
  if {[lsearch -exact $partitions [[$inst getMaster] getName]] >= 0} {
    lappend stack [list $inst [lindex [clock_point $inst] 1]]
  }
}
set stack [lmap item [lsort -real -decreasing -index 1 $stack] {lindex $item 0}]
set offset 0.0
foreach {gate pin} [list $gate_core clk_core $gate_ring clk_ring] {
  set driver [clock_buffer clock_partition_$pin $clock_partition_buffer $gate \
    [expr {$clock_gen_x + $offset}] [expr {$clock_gen_y + $row_height}]]
  set index 0
  foreach {first second} $stack {
    set pair [lmap inst [list $first $second] {expr {$inst eq "" ? [continue] : [$inst findITerm $pin]}}]
    set ys [lmap iterm $pair {lindex [clock_point $iterm] 1}]
    set tap_x [expr {[lindex [clock_point [lindex $pair 0]] 0] + $macro_halo + $offset}]
    set tap_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set tap [clock_buffer clock_partition_${pin}_$index $clock_partition_buffer $driver $tap_x $tap_y]
    move_loads $pair $tap
    incr index
  }
  set offset [expr {$offset + 6.0}]
}

# registers that face the partitions
# They launch into a partition or capture from one, and sit late in the top's tree,
# nearest the partitions' own sinks.
set partition_outputs {}
set partition_inputs {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == [lindex $partitions 0]"]] {
  set name [get_property $pin lib_pin_name]
  if {[string match clk_* $name] || [string match scan_* $name]} {
    continue
  }
  if {[get_property $pin direction] eq "output"} {
    lappend partition_outputs $pin
  } else {
    lappend partition_inputs $pin
  }
}
set facing [dict create]
foreach cell [concat [get_fanout -from $partition_outputs -endpoints_only -only_cells] \
    [get_fanin -to $partition_inputs -startpoints_only -only_cells]] {
  dict set facing [get_full_name $cell] 1
}

# top register trees
# Each tree hangs from a chain of buffers that runs from clock_gen to the middle of its
# registers, and the tree builder works below the chains alone.
# Clock gates that synthesis put in front of register banks hang on trees of their own.
# Each gate drives a tree below it, and its tree's root is padded until the registers
# behind the gates, not the gates, arrive at the domain's target, so that gated and
# ungated registers of one domain are balanced together.
proc split_gates {loads} {
  set registers {}
  set gates {}
  foreach iterm $loads {
    if {[info exists ::clock_gate_cell] && [[[$iterm getInst] getMaster] getName] eq $::clock_gate_cell} {
      lappend gates $iterm
    } else {
      lappend registers $iterm
    }
  }
  return [list $registers $gates]
}

proc gated_registers {gates} {
  set registers {}
  foreach iterm $gates {
    lappend registers {*}[[[[$iterm getInst] findITerm GCLK] getNet] getITerms]
  }
  return [lmap iterm $registers {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
}

set bulk {}
set late {}
lassign [split_gates [register_loads $gate_core $partitions]] core_registers core_gates
foreach iterm $core_registers {
  if {[dict exists $facing [string map {\\ {}} [[$iterm getInst] getName]]]} {
    lappend late $iterm
  } else {
    lappend bulk $iterm
  }
}

# Gates whose registers face the partitions hang on a late gated tree.
set core_gates_late {}
set core_gates_bulk {}
foreach iterm $core_gates {
  set facing_gate 0
  foreach register [gated_registers [list $iterm]] {
    if {[dict exists $facing [string map {\\ {}} [[$register getInst] getName]]]} {
      set facing_gate 1
      break
    }
  }
  lappend [expr {$facing_gate ? "core_gates_late" : "core_gates_bulk"}] $iterm
}
lassign [split_gates [register_loads $gate_half $partitions]] half half_gates
lassign [split_gates [register_loads $gate_ring $partitions]] ring ring_gates

# A level may give the phase registers, which drive only their pins, an earlier tree.
set half_phase {}
if {[info exists clock_phase_registers]} {
  set kept {}
  foreach iterm $half {
    if {[lsearch -exact $clock_phase_registers [[$iterm getInst] getName]] >= 0} {
      lappend half_phase $iterm
    } else {
      lappend kept $iterm
    }
  }
  set half $kept
}

# gates by their registers
# The placer leaves a gate between its registers, its enable and its clock, up to 800 um
# from its registers. Each gate goes to the middle of its registers, and drives them
# itself where they lie within clock_gate_direct_span, or else through one buffer among
# them, since the tree builder puts two buffer levels below even a gate of five registers.
set direct_nets {}
set buffered_gates [dict create]
if {[info exists clock_gate_direct_span]} {
  set dbu [$block getDbUnitsPerMicron]
  foreach iterm [concat $core_gates $half_gates $ring_gates] {
    set gate [$iterm getInst]
    set registers [gated_registers [list $iterm]]
    set points [lmap register $registers {clock_point [$register getInst]}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    set gate_net [[$gate findITerm GCLK] getNet]
    if {$span > $clock_gate_direct_span} {
      set net [clock_buffer [$gate getName]_drive $clock_gate_drive_buffer $gate_net $x $y]
      move_loads $registers $net
      dict set buffered_gates [$gate getName] 1
    }
    lappend direct_nets [$gate_net getName]
  }
  puts "clock gates: [llength $direct_nets] placed by their registers, [dict size $buffered_gates] of them through one buffer"
}

# A gate that drives its registers through a buffer hangs on a tree of its own, padded to
# the buffer's delay less than its domain's gated tree, since the tree builder balances
# the gates and not their registers.
proc split_buffered {gates} {
  set direct {}
  set buffered {}
  foreach iterm $gates {
    if {[dict exists $::buffered_gates [[$iterm getInst] getName]]} {
      lappend buffered $iterm
    } else {
      lappend direct $iterm
    }
  }
  return [list $direct $buffered]
}
lassign [split_buffered $core_gates_bulk] core_gates_bulk core_gates_bulk_buffered
lassign [split_buffered $core_gates_late] core_gates_late core_gates_late_buffered
lassign [split_buffered $half_gates] half_gates half_gates_buffered

# A level may give its gated trees targets and chains of their own.
foreach domain {core half ring} {
  if {![info exists clock_target_${domain}_gated]} {
    set clock_target_${domain}_gated [set clock_target_$domain]
  }
}
if {![info exists clock_target_core_gated_late]} {
  set clock_target_core_gated_late $clock_target_core_late
}
if {![info exists clock_chain_stages_gated]} {
  set clock_chain_stages_gated $clock_chain_stages
}
if {![info exists clock_gate_drive_delay]} {
  set clock_gate_drive_delay 0.0
}
if {![info exists clock_pad_buffer_gated]} {
  set clock_pad_buffer_gated $clock_delay_buffer
  set clock_target_step_gated $clock_target_step
}
# With many top trees on clk_core, they share one buffer at clock_gen, so that the gate's
# load, and with it the partitions' pins, stays as with release 1.2's four.
set top_core $gate_core
if {[info exists clock_top_buffer]} {
  set top_core [clock_buffer clock_core_top $clock_top_buffer $gate_core $clock_gen_x \
    [expr {$clock_gen_y - $row_height}]]
}
set trees [list \
  clock_core $top_core $bulk $clock_target_core \
  clock_core_late $top_core $late $clock_target_core_late \
  clock_core_gated $top_core $core_gates_bulk $clock_target_core_gated \
  clock_core_gated_late $top_core $core_gates_late $clock_target_core_gated_late \
  clock_core_gated_buffered $top_core $core_gates_bulk_buffered \
    [expr {$clock_target_core_gated - $clock_gate_drive_delay}] \
  clock_core_gated_late_buffered $top_core $core_gates_late_buffered \
    [expr {$clock_target_core_gated_late - $clock_gate_drive_delay}] \
  clock_half $gate_half $half $clock_target_half \
  clock_half_gated $gate_half $half_gates $clock_target_half_gated \
  clock_half_gated_buffered $gate_half $half_gates_buffered \
    [expr {$clock_target_half_gated - $clock_gate_drive_delay}] \
  clock_ring $gate_ring $ring $clock_target_ring \
  clock_half_phase $gate_half $half_phase [expr {[info exists clock_target_half_phase] ? $clock_target_half_phase : 0.0}] \
  clock_ring_gated $gate_ring $ring_gates $clock_target_ring_gated]
set samples [dict create]
foreach {name gate loads target} $trees {
  dict set samples $name [expr {[string match *_gated* $name] ? [gated_registers $loads] : $loads}]
}
set gate_nets {}
foreach iterm [concat $core_gates $half_gates $ring_gates] {
  set net_name [[[[$iterm getInst] findITerm GCLK] getNet] getName]
  if {[lsearch -exact $direct_nets $net_name] < 0} {
    lappend gate_nets $net_name
  }
}
set y [expr {$clock_gen_y - 2 * $row_height}]
set taps {}
set chain_stages [dict create]
foreach {name gate loads target} $trees {
  if {[llength $loads] == 0} {
    continue
  }
  set stages [expr {[string match *_gated* $name] ? $clock_chain_stages_gated : $clock_chain_stages}]
  if {[info exists clock_chain_stage_length] && [lsearch -exact $clock_chain_long_trees $name] >= 0} {
    set points [lmap iterm $loads {clock_point [$iterm getInst]}]
    set centre_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set span [expr {abs($centre_x - $clock_gen_x) + abs($centre_y - $y)}]
    set stages [expr {max($stages, int(ceil($span / $clock_chain_stage_length)) + 1)}]
  }
  if {[info exists clock_chain_stages_of] && [dict exists $clock_chain_stages_of $name]} {
    set stages [dict get $clock_chain_stages_of $name]
  }
  dict set chain_stages $name $stages
  set chain_cell $clock_delay_buffer
  if {[info exists clock_chain_long_cell] && [lsearch -exact $clock_chain_long_trees $name] >= 0} {
    set chain_cell $clock_chain_long_cell
  }
  if {[info exists clock_chain_cells_of] && [dict exists $clock_chain_cells_of $name]} {
    set chain_cell [dict get $clock_chain_cells_of $name]
  }
  set tap [clock_chain $name $chain_cell $stages $gate $clock_gen_x $y $loads]
  move_loads $loads $tap
  lappend taps [$tap getName]
  set y [expr {$y - $row_height}]
}

# The partitions' own insertion is met by their pins' place in the tree and each top
# tree's by its chain, so the tree builder balances each tree on its own.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
  -clk_nets [concat $taps $gate_nets] -no_insertion_delay
estimate_parasitics -placement

# tree insertion at the slow corner
# Each tree's mean arrival is raised to its target by buffers at its root, one at a
# time, because the chains are cut before the trees below them are known.
proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      fail "clock structure: no arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + ($early + $late) / 2}]
  }
  return [expr {$sum / [llength $pins]}]
}

set corner_slow [lindex [corner_names] 0]
foreach {name gate loads target} $trees {
  if {[llength $loads] == 0} {
    continue
  }
  set sample {}
  foreach iterm [lrange [dict get $samples $name] 0 [expr {$clock_sample_size - 1}]] {
    lappend sample [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  }
  set root ${name}_[dict get $chain_stages $name]_clock
  set pad_cell $clock_delay_buffer
  set step $clock_target_step
  if {[string match *_gated* $name]} {
    set pad_cell $clock_pad_buffer_gated
    set step $clock_target_step_gated
  }
  set added 0
  set mean [mean_arrival $sample $corner_slow]
  while {$mean < $target - $step / 2 && $added < $clock_max_added} {
    insert_buffer -net $root -buffer_cell $pad_cell -buffer_name ${name}_added -net_name ${name}_added
    estimate_parasitics -placement
    incr added
    set mean [mean_arrival $sample $corner_slow]
  }
  puts [format "%-16s %5d sinks, mean insertion %.3f ns at %s for %.3f, %d buffers added" \
    $name [llength $loads] $mean $corner_slow $target $added]
}

# the flow's own tree step keeps these trees
set cts_options [list -keep_tree]
