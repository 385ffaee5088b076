set stage floorplan
set stage_input synth
source [file join [file dirname [info script]] open.tcl]

# A level that holds partitions stacks them along its west edge behind a strip
# for the port buffers, with its own logic in a column along the east edge.
if {[llength $partitions] > 0} {
  set partition_master [[ord::get_db] findMaster [lindex $partitions 0]]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
  set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
  set partition_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $partitions [[$inst getMaster] getName]] >= 0} {
      incr partition_count
    }
  }
  set core_height [expr {$partition_count * $partition_height + ($partition_count - 1) * $partition_channel}]

  # The column east of the partitions holds the level's own cells at column_utilization,
  # every flop counted at its scan twin's size, beside its macros with their halos and
  # the keep-out.
  set db [ord::get_db]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $partitions [$master getName]] >= 0} continue
    set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
    if {$twin ne "NULL"} {
      set master $twin
    }
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
    } else {
      set cell_area [expr {$cell_area + $width * $height}]
    }
  }
  set column_area [expr {$cell_area / $column_utilization + $macro_area + $keepout_size * $keepout_size}]
  set column_width [expr {$column_area / $core_height}]
  set core_width [expr {$west_strip + $partition_width + $column_width}]
  puts [format "column cells %.0f um2 with scan flops, macros %.0f um2, column %.2f um wide at %.0f %%" \
    $cell_area $macro_area $column_width [expr {100 * $column_utilization}]]
  set core_sites [expr {int(ceil($core_width / $site_width))}]
  set core_rows [expr {int(ceil($core_height / $row_height - 0.001))}]
  puts [format "partitions %d of %.2f x %.2f um, core %.2f x %.2f um" $partition_count $partition_width $partition_height $core_width $core_height]
}

# A partition's core is sized from its netlist, every flop counted at its scan twin's
# size, and shaped so that the top that stacks its copies comes out at the top's aspect.
if {[info exists core_utilization]} {
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
    if {$twin ne "NULL"} {
      set master $twin
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  lassign $core_space space_bottom space_top space_left space_right
  set margin_x [expr {$space_left + $space_right}]
  set margin_y [expr {$space_bottom + $space_top}]
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
  set stack [expr {$top_aspect * $top_copies}]
  set offset [expr {$top_aspect * (($top_copies + 1) * $margin_y + ($top_copies - 1) * $top_channel)
    - ($top_west_strip + $top_channel + $top_column + 2 * $margin_x)}]
  set core_height [expr {(sqrt($offset * $offset + 4 * $stack * $core_area) - $offset) / (2 * $stack)}]
  set core_rows [expr {int(round($core_height / $row_height))}]
  set core_sites [expr {int(round($core_area / ($core_rows * $row_height) / $site_width))}]
  set core_width [expr {$core_sites * $site_width}]
  set core_height [expr {$core_rows * $row_height}]
  set die_width [expr {$core_width + $margin_x}]
  set die_height [expr {$core_height + $margin_y}]
  set top_width [expr {$top_west_strip + $die_width + $top_channel + $top_column + $margin_x}]
  set top_height [expr {$top_copies * $die_height + ($top_copies - 1) * $top_channel + $margin_y}]
  puts [format "cells %.0f um2 with scan flops, macros %.0f um2, core %.0f um2 at %.1f %%" \
    $cell_area $macro_area $core_area [expr {100 * $core_utilization}]]
  puts [format "core %d rows x %d sites (%.2f x %.2f um), die %.2f x %.2f um, utilization %.2f %%" \
    $core_rows $core_sites $core_width $core_height $die_width $die_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
  puts [format "top of %d copies about %.0f x %.0f um, aspect %.3f" \
    $top_copies $top_width $top_height [expr {$top_width / $top_height}]]
}

# die, core and rows
initialize_floorplan -site $site -rows $core_rows -sites $core_sites -core_space $core_space
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
if {$signal_top eq "TopMetal2"} {
  make_tracks TopMetal2
}
set_routing_layers -signal $signal_bottom-$signal_top -clock $signal_bottom-$signal_top

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# macros, pins and blockages
source $flow_dir/floorplan_$level.tcl

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst [macro_instances] {
  $inst setPlacementStatus FIRM
}

# scan flops go in before the grid is built
if {[file exists $flow_dir/scan_swap.tcl]} {
  source $flow_dir/scan_swap.tcl
}

check_macros
report_design_area
save_stage
