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
  set core_width [expr {$west_strip + $partition_width + $partition_channel + $column_width}]
  set core_height [expr {$partition_count * $partition_height + ($partition_count - 1) * $partition_channel}]
  set core_sites [expr {int(ceil($core_width / $site_width))}]
  set core_rows [expr {int(ceil($core_height / $row_height - 0.001))}]
  puts [format "partitions %d of %.2f x %.2f um, core %.2f x %.2f um" $partition_count $partition_width $partition_height $core_width $core_height]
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
