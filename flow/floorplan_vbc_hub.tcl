set column_x0 [snap [expr {$core_x1 - $column_width}] $core_x0 $site_width]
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
set keepout_x0_dbu [expr {round($keepout_x0 * $dbu)}]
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

# Record buffers stand against the east edge above the keep-out. Each buffer's even
# and odd SRAM face each other across a pin channel, MX below and R0 above.
set records {}
foreach inst [macro_instances] {
  if {[string match $record_master [[$inst getMaster] getName]]} {
    lappend records [$inst getName]
  }
}
set y [snap [expr {$keepout_y1 + $macro_halo + $row_height / 2}] $core_y0 $row_height]
set index 0
foreach name [lsort -dictionary $records] {
  set master [[$block findInst $name] getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set x [snap [expr {$core_x1 - $width - $site_width / 2}] $core_x0 $site_width]
  if {$index % 2 == 0} {
    place_macro -macro_name $name -location [list $x $y] -orientation MX -exact
    set y [expr {$y + $height + $record_pin_channel}]
  } else {
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    set y [expr {$y + $height + $record_gap}]
  }
  incr index
}

# units held to their places
proc fence {name pattern box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set members {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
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
fence clock_gen $clock_gen_cells [list $column_x0 [expr {$middle - $clock_gen_height / 2}] \
  [expr {$column_x0 + $clock_gen_width}] [expr {$middle + $clock_gen_height / 2}]]

set register_area 0.0
foreach inst [$block getInsts] {
  if {[string match $register_file_cells [$inst getName]]} {
    set master [$inst getMaster]
    set register_area [expr {$register_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set register_height [expr {max(40.0, 2.0 * $register_area / ($core_x1 - $column_x0))}]
fence register_file $register_file_cells [list $column_x0 [expr {$core_y1 - $register_height}] $core_x1 $core_y1]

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
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:[expr {$keepout_y1 + 20}]-[expr {$core_y1}]
set_io_pin_constraint -pin_names $north -region top:$column_x0-$core_x1
set_io_pin_constraint -pin_names $south -region bottom:[expr {$core_x0 + 20}]-[expr {$keepout_x0 - 20}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 10 \
  -exclude bottom:$keepout_x0-$die_x1 -exclude right:0-$keepout_y1
