set column_x0 [expr {$core_x0 + $west_strip + $partition_width}]
set middle [expr {($core_y0 + $core_y1) / 2.0}]

# partitions, ring 0 at the north
set stack {}
foreach inst [macro_instances] {
  if {[lsearch -exact $partitions [[$inst getMaster] getName]] >= 0} {
    lappend stack [$inst getName]
  }
}
set y $core_y1
foreach name [lsort -dictionary $stack] {
  set y [expr {$y - $partition_height}]
  place_macro -macro_name $name -location [list [expr {$core_x0 + $west_strip}] $y] -orientation R0 -exact
  set y [expr {$y - $partition_channel}]
}

# keep-out at the southeast corner: no cells, rows, wires or grid on any layer
set keepout [list [expr {$die_x1 - $keepout_size}] 0 $die_x1 $keepout_size]
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
create_blockage -region $keepout
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" || [$layer getType] eq "CUT"} {
    odb::dbObstruction_create $block $layer [expr {round($keepout_x0 * $dbu)}] 0 \
      [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}]
  }
}

# Rows beside the keep-out stop two sites short of it, because a cell's well and implant
# layers reach up to 0.24 um past its edge.
set keepout_x0_dbu [expr {round(($keepout_x0 - 2 * $site_width) * $dbu)}]
set keepout_y1_dbu [expr {round($keepout_y1 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_y1_dbu || [$box xMax] <= $keepout_x0_dbu} continue
  set name [$row getName]
  set site_row [$row getSite]
  set orient [$row getOrient]
  set origin [$row getOrigin]
  set spacing [$row getSpacing]
  set sites [expr {($keepout_x0_dbu - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site_row [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $spacing
  }
}

# Record buffers stand in one stack against the east edge above the keep-out, each
# turned so that its pin edge faces west into the column. Facing pairs across a narrow
# channel had left every pin of two SRAMs to one channel's tracks. The even SRAMs sit
# below the odd ones, so each write-data bus serves two neighbours.
set records {}
foreach inst [macro_instances] {
  set name [$inst getName]
  if {[string match $record_master [[$inst getMaster] getName]]} {
    lappend records [list [string match *odd* $name] $name]
  }
}
set y [snap [expr {$keepout_y1 + $macro_halo}] $core_y0 $row_height]
foreach record [lsort -integer -index 0 [lsort -index 1 $records]] {
  set name [lindex $record 1]
  set master [[$block findInst $name] getMaster]
  set width [expr {[$master getHeight] / double($dbu)}]
  set height [expr {[$master getWidth] / double($dbu)}]
  set x [expr {$core_x0 + floor(($core_x1 - $width - $core_x0) / $site_width) * $site_width}]
  place_macro -macro_name $name -location [list $x $y] -orientation $record_orientation -exact
  set y [snap [expr {$y + $height + $record_gap}] $core_y0 $row_height]
}
set record_top [expr {$y - $record_gap}]
if {$record_top > $core_y1} {
  fail [format "record SRAM stack reaches %.2f um, above the core at %.2f um" $record_top $core_y1]
}

# The placer would fill the plain channels between partitions, whose cells then reach
# the column only through the channel mouths, so the channels get soft blockages.
set partition_x0 [expr {$core_x0 + $west_strip}]
set partition_x1 [expr {$partition_x0 + $partition_width}]
set y $core_y1
for {set k 1} {$k < [llength $stack]} {incr k} {
  set y [expr {$y - $partition_height}]
  create_blockage -region [list $partition_x0 [expr {$y - $partition_channel}] $partition_x1 $y] -soft
  set y [expr {$y - $partition_channel}]
}

# units held to their places
proc fence {name pattern box {free {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set members {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && ![string match $free [$inst getName]]} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    puts "no cells match $pattern, $name is not fenced"
    return
  }
  set region [odb::dbRegion_create $block $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $region setRegionType INCLUSIVE
  foreach inst $members {
    $region addInst $inst
  }
  puts "$name holds [llength $members] cells"
}

lassign $clock_gen_size clock_gen_width clock_gen_height
set clock_gen_x0 [expr {$column_x0 + $macro_halo}]
fence clock_gen $clock_gen_cells [list $clock_gen_x0 [expr {$middle - $clock_gen_height / 2}] \
  [expr {$clock_gen_x0 + $clock_gen_width}] [expr {$middle + $clock_gen_height / 2}]]

# The timebase sends tb_t0 and tb_time to all four partitions, so it sits above clock_gen
# at mid-height, as near the farthest partition pin as the nearest allows.
if {[info exists timebase_size]} {
  lassign $timebase_size timebase_width timebase_height
  set timebase_y0 [expr {$middle + $clock_gen_height / 2}]
  fence timebase $timebase_cells [list $clock_gen_x0 $timebase_y0 \
    [expr {$clock_gen_x0 + $timebase_width}] [expr {$timebase_y0 + $timebase_height}]]
}

# A level may hold reset_ctrl below clock_gen, so that its synchronizer and scan-mode
# muxes stay by the rst_n pin's route and the partitions' reset pins.
if {[info exists reset_ctrl_size]} {
  lassign $reset_ctrl_size reset_ctrl_width reset_ctrl_height
  set reset_ctrl_y1 [expr {$middle - $clock_gen_height / 2}]
  fence reset_ctrl $reset_ctrl_cells [list $clock_gen_x0 [expr {$reset_ctrl_y1 - $reset_ctrl_height}] \
    [expr {$clock_gen_x0 + $reset_ctrl_width}] $reset_ctrl_y1]
}

set register_area 0.0
foreach inst [$block getInsts] {
  if {[string match $register_file_cells [$inst getName]]} {
    set master [$inst getMaster]
    set register_area [expr {$register_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set register_height [expr {max(40.0, 2.0 * $register_area / ($core_x1 - $column_x0))}]

# The register that gathers the partitions' status for a read is left free to settle
# between the partitions, away from the AXI pins.
fence register_file $register_file_cells [list $column_x0 [expr {$core_y1 - $register_height}] $core_x1 $core_y1] \
  $register_file_free

# pins
set west [ports_matching $pins_west]
set east [ports_matching $pins_east]
set north [ports_matching $pins_north]
set south [ports_matching $pins_south]
set assigned [concat $west $east $north $south]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $assigned [$bterm getName]] < 0} {
    fail "port [$bterm getName] has no edge"
  }
}

# Each ring port faces the partition pin that it feeds, so its wire crosses the west
# strip straight. The other west ports take what is left of the edge.
set west_free {}
foreach name $west {
  set net [[$block findBTerm $name] getNet]
  set facing NULL
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[lsearch -exact $partitions [[[$iterm getInst] getMaster] getName]] >= 0} {
        set facing $iterm
      }
    }
  }
  if {$facing eq "NULL"} {
    lappend west_free $name
    continue
  }
  set box [$facing getBBox]
  set width [expr {[$box dx] / double($dbu)}]
  set height [expr {[$box dy] / double($dbu)}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  place_pin -pin_name $name -layer Metal3 -location [list [expr {$width / 2}] $y] -pin_size [list $width $height]
}

# A level may take one west port out by the middle channel, where a clock branch along the
# channel can reach the register beside it.
if {[info exists phase_west_port] && [lsearch -exact $west_free $phase_west_port] >= 0} {
  set west_free [lsearch -all -inline -not -exact $west_free $phase_west_port]
  place_pin -pin_name $phase_west_port -layer Metal3 -location [list 0.36 $middle] -pin_size {0.72 0.2}
}
if {[llength $west_free] > 0} {
  set_io_pin_constraint -pin_names $west_free -region left:*
}
set_io_pin_constraint -pin_names $east -region right:[expr {$keepout_y1 + 20}]-[expr {$core_y1}]
set_io_pin_constraint -pin_names $north -region top:$column_x0-$core_x1

# Scan ports of the partitions above the southmost one reach their pins up the west
# strip, so they sit in the corner below it. The southmost partition's own ports sit
# below its scan pins, and the top's own chains beside the keep-out, nearest the column.
set scan_pin_east 0.0
foreach mterm [$partition_master getMTerms] {
  if {[string match scan_* [$mterm getName]]} {
    set scan_pin_east [expr {max($scan_pin_east, [[$mterm getBBox] xMax] / double($dbu))}]
  }
}
set southmost [lindex [lsort -dictionary $stack] end]
set south_corner {}
set south_partition {}
set south_column {}
foreach name $south {
  set reached {}
  set net [[$block findBTerm $name] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[lsearch -exact $partitions [[$inst getMaster] getName]] >= 0} {
        lappend reached [$inst getName]
      }
    }
  }
  if {[llength $reached] == 0} {
    lappend south_column $name
  } elseif {$reached eq $southmost} {
    lappend south_partition $name
  } else {
    lappend south_corner $name
  }
}
set corner_x1 [expr {$partition_x0 + $west_strip}]
set_io_pin_constraint -pin_names $south_corner -region bottom:$core_x0-$corner_x1
set_io_pin_constraint -pin_names $south_partition -region bottom:$corner_x1-[expr {$partition_x0 + $scan_pin_east}]
set_io_pin_constraint -pin_names $south_column -region bottom:$column_x0-[expr {$keepout_x0 - 20}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 10 \
  -exclude bottom:$keepout_x0-$die_x1 -exclude right:0-$keepout_y1

# phase registers beside their pins, so that only their clocks cross the die
if {[info exists phase_registers]} {
  lassign $phase_fence_size fence_width fence_height
  foreach {port register} $phase_registers {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set x0 [expr {min(max($x - $fence_width / 2, $core_x0), $core_x1 - $fence_width)}]
    set y0 [expr {min(max($y - $fence_height / 2, $core_y0), $core_y1 - $fence_height)}]
    fence phase_$port $register [list $x0 $y0 [expr {$x0 + $fence_width}] [expr {$y0 + $fence_height}]]
  }
}
