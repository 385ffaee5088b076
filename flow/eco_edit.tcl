set stage eco_edit
set stage_input start
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source $flow_dir/summary.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# start
# start.odb is a copy of the released partition's final database. Every placed cell is
# recorded here, so that a move of any of them stops the stage.
remove_fillers
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# patch
set ::eco_added {}
set ::eco_touched [dict create]

proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] 1
  }
}

proc eco_create_net {name} {
  set ::eco_net($name) [odb::dbNet_create $::block $name]
  eco_touch $::eco_net($name)
}

proc eco_new_net {name} {
  return $::eco_net($name)
}

proc eco_port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "ECO patch names port $name, which the database lacks"
  }
  return [$bterm getNet]
}

proc eco_pin_net {name pin} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "ECO patch names cell $name, which the database lacks"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "ECO patch names pin $name/$pin, which is not connected"
  }
  return [$iterm getNet]
}

proc eco_create_cell {name master pins} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  foreach {pin net} $pins {
    [$cell findITerm $pin] connect $net
    eco_touch $net
  }
  lappend ::eco_added $cell
}

proc eco_move_pin {name pin net} {
  set iterm [[$::block findInst $name] findITerm $pin]
  eco_touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  eco_touch $net
}

proc eco_remove_cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "ECO patch removes cell $name, which the database lacks"
  }
  foreach iterm [$inst getITerms] {
    eco_touch [$iterm getNet]
  }
  lappend ::eco_removed $name
  odb::dbInst_destroy $inst
}

set ::eco_removed {}
source $::env(ECO_PATCH)
global_connect

# Nets left with no pin at all are the outputs of removed cells.
set dropped_nets 0
foreach name [dict keys $::eco_touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset ::eco_touched $name
    odb::dbNet_destroy $net
    incr dropped_nets
  }
}

# new cells
# Each new cell starts at the centre of the placed cells it connects to. Cells that
# connect only to other new cells take two more rounds to find their neighbours.
proc connected_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} {
        continue
      }
      lassign [$other getAvgXY] found x y
      if {$found} {
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

for {set round 0} {$round < 3} {incr round} {
  foreach inst $::eco_added {
    set centre [connected_centre $inst]
    if {$centre ne ""} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $::eco_added {
  if {![$inst isPlaced]} {
    fail "new cell [$inst getName] connects to no placed cell"
  }
}

# legalize
# Every cell of the start is locked, so only the new cells move.
set unlock {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::eco_added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unlock $inst
  }
}
detailed_placement
foreach inst $unlock {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] &&
      [lrange [dict get $start_places $name] 0 2] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    puts "moved: $name"
    incr moved
  }
}
if {$moved > 0} {
  fail "$moved cells of the start moved in legalization"
}

# record
set added_area 0.0
foreach inst $::eco_added {
  set master [$inst getMaster]
  set added_area [expr {$added_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "eco: %d cells added (%.1f um2), %d removed, %d nets touched, %d nets dropped" \
  [llength $::eco_added] $added_area [llength $::eco_removed] [dict size $::eco_touched] $dropped_nets]
set handle [open $build_dir/eco_nets.txt w]
puts $handle [join [lsort [dict keys $::eco_touched]] \n]
close $handle

estimate_parasitics -placement
stage_summary
save_stage
write_verilog $build_dir/$stage.v
