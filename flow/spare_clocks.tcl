# spare registers onto the level's own leaves
# The tree builder may give a spare register a leaf of its own where the registers near it
# hang on another tree. Such a register moves to the nearest leaf net of its root that
# clocks the level's own registers and has room below the fanout limit, and a leaf buffer
# left without loads is removed.
set block [ord::get_db_block]

proc clock_root_of {net} {
  set steps 0
  while {$net ne "NULL" && $steps < 64} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} {
      return [$inst getName]/[[$driver getMTerm] getName]
    }
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    incr steps
  }
  return ""
}

proc own_register {inst} {
  return [expr {![string match spare_* [$inst getName]] && [string match sg13g2_*df* [[$inst getMaster] getName]]}]
}

proc own_register_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [own_register [$iterm getInst]]} {
      incr count
    }
  }
  return $count
}

set leaves {}
foreach inst [$block getInsts] {
  if {[own_register $inst]} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      lappend leaves [[$clock_pin getNet] getName]
    }
  }
}
set leaves [lsort -unique $leaves]
set roots [dict create]

set spare_registers {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend spare_registers $inst
  }
}

set moved 0
set removed 0
foreach inst $spare_registers {
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {[own_register_loads $net] > 0} {
    continue
  }
  set root [clock_root_of $net]
  lassign [$inst getLocation] x y
  set best {}
  foreach name $leaves {
    set leaf [$block findNet $name]
    if {[llength [$leaf getITerms]] > $cts_cluster_size} {
      continue
    }
    if {![dict exists $roots $name]} {
      dict set roots $name [clock_root_of $leaf]
    }
    if {[dict get $roots $name] ne $root} {
      continue
    }
    set driver [[$leaf getFirstOutput] getInst]
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  if {$best eq ""} {
    fail "spare clocks: no leaf of $root with room for [$inst getName]"
  }
  $clock_pin disconnect
  $clock_pin connect [lindex $best 1]
  incr moved

  # a leaf buffer that clocked spare registers alone
  while {[llength [$net getITerms]] == 1} {
    set driver [[$net getFirstOutput] getInst]
    set input [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set upper [$input getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $upper
  }
}
puts "spare clocks: $moved registers moved to leaves of their own root, $removed buffers removed"
