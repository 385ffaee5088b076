# group contents
# The a22oi_1 is the commonest gate of the release 1.2 partition ECO and of the release 2.0
# units after the inverter. Every input is tied low, and a register's reset high, through
# ties of the group's own, none driving more than the kit's fanout limit of eight. The tie
# high also serves a fix that needs a constant one.
set spare_mix {
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_inv_1 2
  sg13g2_a21oi_1 1
  sg13g2_a22oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_xor2_1 1
  sg13g2_mux2_1 1
  sg13g2_buf_4 1
  sg13g2_antennanp 2
}
set spare_register_cell sg13g2_sdfrbp_1
set spare_clock_gate_cell sg13g2_slgcp_1
set spare_tie_low_count 4
set spare_group_width 20.16

# Groups stand on a grid whose tiles keep every cell within the grid distance of a tile's
# centre, which leaves 12.5 um of the 150 um spread for a group's own width and its
# legal places.
set spare_grid_distance 137.5
set spare_register_min_sinks 8

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# grid
# A tile's centre lies within half its width and height together of every point of the
# tile. The tile count is the least that keeps that under the grid's share of the spread
# distance.
set grid_best {}
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
for {set rows 1} {$rows <= 64} {incr rows} {
  set tile_height [expr {$core_height / $rows}]
  set width_max [expr {2 * $spare_grid_distance - $tile_height}]
  if {$width_max <= 0} {
    continue
  }
  set columns [expr {int(ceil($core_width / $width_max))}]
  if {$grid_best eq "" || $rows * $columns < [lindex $grid_best 0] * [lindex $grid_best 1]} {
    set grid_best [list $rows $columns]
  }
}
lassign $grid_best grid_rows grid_columns
set tile_height [expr {$core_height / $grid_rows}]
set tile_width [expr {$core_width / $grid_columns}]
puts [format "spare grid: %d x %d tiles of %.1f x %.1f um" $grid_columns $grid_rows $tile_width $tile_height]

# free row spans
# The rows already leave out the macros with their halos. Fences too small for ten
# groups are left to their own cells, and each group takes its span out of the rows
# that it uses.
set fence_area_min [expr {10 * $spare_group_width * 3 * $row_height * $dbu * $dbu}]
set spans {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set spacing [$row getSpacing]
  set row_x1 [expr {$row_x + [$row getSiteCount] * $spacing}]
  set pieces [list [list $row_x $row_x1]]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {double([$box dx]) * [$box dy] >= $fence_area_min} {
        continue
      }
      if {[$box yMax] <= $row_y || [$box yMin] >= $row_y + round($row_height * $dbu)} {
        continue
      }
      set cut {}
      foreach piece $pieces {
        lassign $piece a b
        set left [expr {$row_x + ([$box xMin] - $row_x) / $spacing * $spacing}]
        set right [expr {$row_x + ([$box xMax] - $row_x + $spacing - 1) / $spacing * $spacing}]
        if {$right <= $a || $left >= $b} {
          lappend cut $piece
          continue
        }
        if {$left > $a} {
          lappend cut [list $a $left]
        }
        if {$right < $b} {
          lappend cut [list $right $b]
        }
      }
      set pieces $cut
    }
  }
  foreach piece $pieces {
    lappend spans [list $row_y [$row getOrient] $row_x $spacing {*}$piece]
  }
}

# the rows of a group: the least that hold its cells, packed widest first
proc pack_rows {widths width} {
  set total [tcl::mathop::+ {*}[lmap item $widths {lindex $item 1}]]
  for {set rows [expr {int(ceil(double($total) / $width))}]} {$rows <= 8} {incr rows} {
    set room [lrepeat $rows $width]
    set assignment {}
    set fitted 1
    foreach item [lsort -integer -decreasing -index 1 $widths] {
      lassign $item index cell_width
      set placed 0
      for {set k 0} {$k < $rows} {incr k} {
        if {[lindex $room $k] >= $cell_width} {
          lset room $k [expr {[lindex $room $k] - $cell_width}]
          lappend assignment [list $index $k]
          set placed 1
          break
        }
      }
      if {!$placed} {
        set fitted 0
        break
      }
    }
    if {$fitted} {
      return [list $rows $assignment]
    }
  }
  fail "spares: a group does not pack into eight rows"
}

# The span origins for a group of width inside the tile, nearest to x y first, each as
# {distance span_index origin}.
proc group_origins {spans x y width tile} {
  lassign $tile x0 y0 x1 y1
  set found {}
  set index 0
  foreach span $spans {
    lassign $span row_y orient row_x spacing a b
    set lo [expr {max($a, $row_x + ($x0 - $row_x + $spacing - 1) / $spacing * $spacing)}]
    set hi [expr {min($b, $x1) - $width}]
    if {$row_y >= $y0 && $row_y < $y1 && $lo <= $hi} {
      set want [expr {$row_x + ($x - $width / 2 - $row_x) / $spacing * $spacing}]
      set origin [expr {min(max($want, $lo), $hi - ($hi - $row_x) % $spacing)}]
      if {$origin >= $lo} {
        lappend found [list [expr {abs($origin + $width / 2 - $x) + abs($row_y - $y)}] $index $origin]
      }
    }
    incr index
  }
  return [lsort -integer -index 0 $found]
}

# The spans nearest to the first that hold the group at the same origin, within two rows
# a row needed, or empty.
proc group_rows {spans first origin width rows_needed row_pitch} {
  set first_y [lindex $spans $first 0]
  set candidates {}
  set index 0
  foreach span $spans {
    lassign $span row_y orient row_x spacing a b
    set gap [expr {abs($row_y - $first_y)}]
    if {$a <= $origin && $origin + $width <= $b && ($origin - $row_x) % $spacing == 0 && $gap <= 2 * $rows_needed * $row_pitch} {
      lappend candidates [list $index $gap]
    }
    incr index
  }
  if {[llength $candidates] < $rows_needed} {
    return {}
  }
  return [lsort -integer [lmap item [lrange [lsort -integer -index 1 $candidates] 0 [expr {$rows_needed - 1}]] {lindex $item 0}]]
}

# the domain's ungated registers before the tree, which the spare registers share leaves with
set clock_net [spare_clock_net]
set domain_points {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [[$inst getMaster] getName] ne $spare_clock_gate_cell && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend domain_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

proc spare_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# groups, numbered by tile from the southwest
set group_width [expr {round($spare_group_width * $dbu)}]
set group_index 0
set registers 0
set spare_cells 0
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    set tile [lmap value [list [expr {$core_x0 + $column * $tile_width}] [expr {$core_y0 + $row * $tile_height}] \
      [expr {$core_x0 + ($column + 1) * $tile_width}] [expr {$core_y0 + ($row + 1) * $tile_height}]] \
      {expr {round($value * $dbu)}}]
    lassign $tile x0 y0 x1 y1
    set centre_x [expr {($x0 + $x1) / 2}]
    set centre_y [expr {($y0 + $y1) / 2}]

    # A register joins the group only where the tile already holds a leaf cluster of the
    # domain's ungated registers, so that the tree builder gives it a leaf of theirs.
    set sinks 0
    foreach sink $domain_points {
      lassign $sink sx sy
      if {$sx >= $x0 && $sx < $x1 && $sy >= $y0 && $sy < $y1} {
        incr sinks
      }
    }
    set with_register [expr {$sinks >= $spare_register_min_sinks}]
    set cells {}
    foreach {master count} $spare_mix {
      for {set k 0} {$k < $count} {incr k} {
        lappend cells [list $master $k]
      }
    }
    if {$with_register} {
      lappend cells [list $spare_register_cell 0]
    }
    for {set k 0} {$k < $spare_tie_low_count} {incr k} {
      lappend cells [list sg13g2_tielo $k]
    }
    lappend cells [list sg13g2_tiehi 0]

    # rows: the nearest span to the tile's centre, then the spans nearest to it that hold
    # the same width
    set widths {}
    set index 0
    foreach cell $cells {
      lappend widths [list $index [[[ord::get_db] findMaster [lindex $cell 0]] getWidth]]
      incr index
    }
    lassign [pack_rows $widths $group_width] rows_needed assignment
    set chosen {}
    foreach candidate [group_origins $spans $centre_x $centre_y $group_width $tile] {
      lassign $candidate distance first origin
      set chosen [group_rows $spans $first $origin $group_width $rows_needed [expr {round($row_height * $dbu)}]]
      if {[llength $chosen] > 0} {
        break
      }
    }
    if {[llength $chosen] == 0} {
      continue
    }

    set group [format "g%03d" $group_index]
    incr group_index
    set prefix spare_${top}_${group}
    set low_nets {}
    for {set k 0} {$k < $spare_tie_low_count} {incr k} {
      lappend low_nets [spare_net ${prefix}_low_$k]
    }
    set high_net [spare_net ${prefix}_high]

    # cells at their sites, held there
    set cursor [lrepeat $rows_needed $origin]
    set low_pins {}
    set high_pins {}
    set clock_pins {}
    set placed {}
    foreach item [lsort -integer -index 0 $assignment] {
      lassign $item index slot
      lassign [lindex $cells $index] master k
      lassign [lindex $spans [lindex $chosen $slot]] row_y orient
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_[string map {sg13g2_ {}} $master]_$k]
      $inst setOrient $orient
      $inst setLocation [lindex $cursor $slot] $row_y
      $inst setPlacementStatus LOCKED
      lset cursor $slot [expr {[lindex $cursor $slot] + [[$inst getMaster] getWidth]}]
      lappend placed $inst
      if {$master eq "sg13g2_tielo"} {
        [$inst findITerm L_LO] connect [lindex $low_nets $k]
        continue
      }
      if {$master eq "sg13g2_tiehi"} {
        [$inst findITerm L_HI] connect $high_net
        continue
      }
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        set iterm [$inst findITerm [$mterm getName]]
        if {$master eq $spare_register_cell && [$mterm getName] eq "CLK"} {
          lappend clock_pins $iterm
        } elseif {$master eq $spare_register_cell && [$mterm getName] eq "RESET_B"} {
          lappend high_pins $iterm
        } else {
          lappend low_pins $iterm
        }
      }
    }
    if {[llength $low_pins] > 8 * $spare_tie_low_count} {
      fail "spares: [llength $low_pins] tied inputs in $group, over eight a tie"
    }
    set k 0
    foreach iterm $low_pins {
      $iterm connect [lindex $low_nets [expr {$k % $spare_tie_low_count}]]
      incr k
    }
    foreach iterm $high_pins {
      $iterm connect $high_net
    }
    foreach iterm $clock_pins {
      $iterm connect $clock_net
      incr registers
    }

    # The tree builder stops at a register that may not be touched, so only the gates,
    # the ties and their nets are held.
    foreach inst $placed {
      if {[[$inst getMaster] getName] ne $spare_register_cell} {
        $inst setDoNotTouch 1
      }
    }
    foreach net [concat $low_nets [list $high_net]] {
      $net setDoNotTouch 1
    }
    incr spare_cells [llength $placed]

    # the group's span leaves its rows
    foreach index $chosen {
      set span [lindex $spans $index]
      lassign $span row_y orient row_x spacing a b
      lset spans $index [list $row_y $orient $row_x $spacing $a $origin]
      if {$origin + $group_width < $b} {
        lappend spans [list $row_y $orient $row_x $spacing [expr {$origin + $group_width}] $b]
      }
    }
  }
}
puts "spares: $group_index groups, $registers registers, $spare_cells cells"
