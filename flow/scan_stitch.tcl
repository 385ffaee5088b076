set db [ord::get_db]
set block [ord::get_db_block]

set chain_count 4
set chain_base [expr {$::level eq "vbc_hub" ? 16 : 0}]
set lockup_master sg13g2_dllrq_1
set port_buffer_master sg13g2_buf_2
set enable_leaf_master sg13g2_buf_2
set enable_trunk_master sg13g2_buf_4
set enable_fanout 8

# Domains are named by the port or the divider gate that their clock comes from.
# Clock gates elsewhere belong to their master's domain.
set ::scan_clock_sources {
  *u_clock_gen.u_gate_core.* clk_core
  *u_clock_gen.u_gate_half.* clk_half
  *u_clock_gen.u_gate_ring.* clk_ring
}

proc scan_clock_domain {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return "undriven:[$net getName]"
    }
    set inst [$driver getInst]
    foreach {pattern domain} $::scan_clock_sources {
      if {[string match $pattern [$inst getName]]} {
        return $domain
      }
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return "unresolved:[[$iterm getInst] getName]"
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc scan_pin_center {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_place {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc scan_hilbert {x y} {
  set distance 0
  for {set step 32768} {$step > 0} {set step [expr {$step >> 1}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    set distance [expr {$distance + $step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {65535 - $x}]
        set y [expr {65535 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $distance
}

# Groups of at most fanout points, split at the median of the longer side.
proc scan_split {points fanout} {
  if {[llength $points] <= $fanout} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_split [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
                 [scan_split [lrange $sorted $half end] $fanout]]
}

# flops, their domains and synchronizer pairs
set flops {}
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend flops $inst
    dict set domain_of [$inst getName] [scan_clock_domain [$inst findITerm CLK]]
  }
}
if {[llength $flops] < $chain_count} {
  fail "scan stitch: only [llength $flops] scan flops"
}
foreach domain [lsort -unique [dict values $domain_of]] {
  if {[lsearch -exact {clk_core clk_half clk_ring} $domain] < 0} {
    fail "scan stitch: a clock of no known domain reaches the flops ($domain)"
  }
}

# A synchronizer's first stage is kept in front of its second stage, so a cut between
# chains never falls after it.
set second_of [dict create]
foreach inst $flops {
  if {[regexp {^(.*)\.stage\$} [$inst getName] -> prefix]} {
    set q_net [[$inst findITerm Q] getNet]
    foreach load [$q_net getITerms] {
      set next [$load getInst]
      if {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "D" && [string first "$prefix.q\$" [$next getName]] == 0} {
        dict set second_of [$inst getName] $next
      }
    }
    if {![dict exists $second_of [$inst getName]]} {
      fail "scan stitch: synchronizer stage [$inst getName] has no second stage"
    }
  }
}
set seconds [lmap inst [dict values $second_of] {$inst getName}]

# order by location
# Each domain follows a Hilbert curve over its own bounding square, which keeps
# neighbours in the chain near each other in clusters and open space alike.
# A synchronizer pair is one unit, so no cut falls between its stages.
set domain_order {clk_core clk_half clk_ring}
set units_of [dict create]
foreach domain $domain_order {
  set points {}
  foreach inst $flops {
    set name [$inst getName]
    if {[dict get $domain_of $name] eq $domain && [lsearch -exact $seconds $name] < 0} {
      lappend points [concat [scan_center $inst] [list $inst]]
    }
  }
  dict set units_of $domain {}
  if {[llength $points] == 0} {
    continue
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set side [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x0, [tcl::mathfunc::max {*}$ys] - $y0)}]
  set keyed {}
  foreach point $points {
    lassign $point x y inst
    set grid_x [expr {int(($x - $x0) * 65535.0 / $side)}]
    set grid_y [expr {int(($y - $y0) * 65535.0 / $side)}]
    lappend keyed [list [scan_hilbert $grid_x $grid_y] $inst]
  }
  set units {}
  foreach item [lsort -integer -index 0 $keyed] {
    set inst [lindex $item 1]
    if {[dict exists $second_of [$inst getName]]} {
      lappend units [list $inst [dict get $second_of [$inst getName]]]
    } else {
      lappend units [list $inst]
    }
  }
  dict set units_of $domain $units
}

# share each domain out over the chains
# Chains run from the fastest clock to the slowest, so scan_out is launched by a
# slow clock whose period leaves it time to reach the pin in functional mode. Each
# flop of a domain goes to the chain that is shortest so far, which splits a domain
# evenly and puts a domain of fewer flops than chains (the top's ring_phase
# register) at the end of the shortest chain.
set lengths [lrepeat $chain_count 0]
set segments [lrepeat $chain_count {}]
foreach domain $domain_order {
  set units [dict get $units_of $domain]
  set count 0
  foreach unit $units {
    incr count [llength $unit]
  }
  set shares [lrepeat $chain_count 0]
  for {set n 0} {$n < $count} {incr n} {
    set shortest 0
    for {set k 1} {$k < $chain_count} {incr k} {
      if {[lindex $lengths $k] + [lindex $shares $k] < [lindex $lengths $shortest] + [lindex $shares $shortest]} {
        set shortest $k
      }
    }
    lset shares $shortest [expr {[lindex $shares $shortest] + 1}]
  }

  # contiguous pieces of the curve, a pair that straddles a cut going to the earlier piece
  set pieces [dict create]
  set k 0
  set cut [lindex $shares 0]
  set taken 0
  foreach unit $units {
    while {$k < $chain_count - 1 && $taken >= $cut} {
      incr k
      set cut [expr {$cut + [lindex $shares $k]}]
    }
    dict lappend pieces $k $unit
    incr taken [llength $unit]
  }
  for {set k 0} {$k < $chain_count} {incr k} {
    if {![dict exists $pieces $k]} {
      continue
    }
    set piece [dict get $pieces $k]
    set flop_count [llength [concat {*}$piece]]
    lset lengths $k [expr {[lindex $lengths $k] + $flop_count}]
    lset segments $k [concat [lindex $segments $k] [list $piece]]
  }
}

# A segment may run either way along its piece of the curve. The first starts at
# the end nearer scan_in and each later one at the end nearer the previous flop,
# but the last ends nearer scan_out, which it drives.
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [expr {$chain_base + $k}]
  set chain_segments [lindex $segments $k]
  set last_segment [expr {[llength $chain_segments] - 1}]
  set reach [scan_pin_center "scan_in\[$chain\]"]
  set order {}
  for {set index 0} {$index <= $last_segment} {incr index} {
    set piece [lindex $chain_segments $index]
    set head [scan_center [lindex $piece 0 0]]
    set tail [scan_center [lindex $piece end end]]
    if {$index == $last_segment && $index > 0} {
      set out [scan_pin_center "scan_out\[$chain\]"]
      set flip [expr {[llength $out] == 2 && [scan_distance $head $out] < [scan_distance $tail $out]}]
    } else {
      set flip [expr {[llength $reach] == 2 && [scan_distance $tail $reach] < [scan_distance $head $reach]}]
    }
    if {$flip} {
      set piece [lreverse $piece]
    }
    set order [concat $order {*}$piece]
    set reach [scan_center [lindex $order end]]
  }
  if {[dict exists $second_of [[lindex $order end] getName]]} {
    fail "scan stitch: chain $chain ends on synchronizer stage [[lindex $order end] getName]"
  }
  lappend chains $order
}

# stitch
set report [open $::build_dir/scan_chains.txt w]
puts $report "chain order instance clock cell"
set lockups 0
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [expr {$chain_base + $k}]
  set flops_in_chain [lindex $chains $k]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "scan stitch: ports of chain $chain are missing"
  }
  set previous NULL
  set net [$scan_in getNet]
  set position 0
  foreach inst $flops_in_chain {
    set domain [dict get $domain_of [$inst getName]]

    # A lockup latch, open while the launching clock is low, gives the next
    # domain half a shift cycle of hold.
    if {$previous ne "NULL" && [dict get $domain_of [$previous getName]] ne $domain} {
      set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_${chain}_$lockups"]
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_tie_${chain}_$lockups"]
      set tie_net [odb::dbNet_create $block "scan_tie_high_${chain}_$lockups"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_q_${chain}_$lockups"]
      [$latch findITerm Q] connect $net
      lassign [scan_center $previous] x y
      scan_place $latch $x $y
      scan_place $tie $x $y
      puts $report "$chain $position [$latch getName] [dict get $domain_of [$previous getName]] $lockup_master"
      incr position
      incr lockups
    }

    [$inst findITerm SCD] connect $net
    puts $report "$chain $position [$inst getName] $domain [[$inst getMaster] getName]"
    incr position
    set net [scan_output_net $inst Q]
    set previous $inst
  }

  # The RTL ties scan_out low, and that driver gives way to the chain's end.
  set port_net [$scan_out getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set in_use 0
      set inputs {}
      foreach other [$driver getITerms] {
        if {[$other getNet] eq "NULL"} {
          continue
        }
        if {[$other isOutputSignal]} {
          set in_use 1
        } elseif {[$other isInputSignal]} {
          lappend inputs [$other getNet]
        }
      }
      if {$in_use} {
        continue
      }
      odb::dbInst_destroy $driver

      # a tie cell left without loads goes too
      foreach input $inputs {
        set loads 0
        set tie NULL
        foreach other [$input getITerms] {
          if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
            set tie [$other getInst]
          } else {
            incr loads
          }
        }
        if {$tie ne "NULL" && $loads == 0 && [llength [$input getBTerms]] == 0} {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $input
        }
      }
    } elseif {[$iterm getNet] ne "NULL"} {
      fail "scan stitch: scan_out\[$chain\] also feeds [[$iterm getInst] getName]"
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $port_buffer_master] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  lassign [scan_center $previous] x y
  scan_place $buffer $x $y
  puts "scan stitch: chain $chain, [llength $flops_in_chain] flops"
}
close $report

# shift enable tree
# Shift enable is held constant in the functional constraints, so repair leaves it
# alone and the tree is built here by location.
set points {}
foreach inst $flops {
  lappend points [concat [scan_center $inst] [list [$inst findITerm SCE]]]
}

# The clock gates that synthesis inferred wait on a net of their own since the scan swap.
# They join the flops here, and its stand-in buffer goes.
set gate_net [$block findNet scan_gate_enable]
if {$gate_net ne "NULL"} {
  $gate_net setDoNotTouch 0
  set gate_loads 0
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      lappend points [concat [scan_center [$iterm getInst]] [list $iterm]]
      incr gate_loads
    }
  }
  set stand_in [$block findInst scan_gate_enable_buffer]
  $stand_in setDoNotTouch 0
  odb::dbInst_destroy $stand_in
  odb::dbNet_destroy $gate_net
  puts "scan stitch: $gate_loads clock gates on the shift enable"
}
set scan_en_net [[$block findBTerm scan_en] getNet]
set level_index 0
while {1} {
  set groups [scan_split $points $enable_fanout]
  set master [expr {$level_index == 0 ? $enable_leaf_master : $enable_trunk_master}]
  set next_points {}
  set index 0
  foreach group $groups {
    set name "scan_enable_${level_index}_$index"
    set buffer [odb::dbInst_create $block [$db findMaster $master] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach point $group {
      lassign $point x y iterm
      $iterm connect $net
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    scan_place $buffer $x $y
    lappend next_points [list $x $y [$buffer findITerm A]]
    incr index
  }
  incr level_index
  if {[llength $next_points] == 1} {
    [lindex $next_points 0 2] connect $scan_en_net
    break
  }
  set points $next_points
}
puts "scan stitch: $lockups lockup latches, shift enable tree of $level_index levels"
