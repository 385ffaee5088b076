source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set level $::env(LEVEL)
set netlist $::env(NETLIST)
set output $::env(OUTPUT)

proc fail {message} {
  puts "handoff_netlist: FAIL, $message"
  exit 1
}

foreach path [list $netlist $cell_lef] {
  if {![file isfile $path]} {
    fail "cannot read $path"
  }
}

# physical-only cells by their LEF class: fill, decap, antenna diodes, taps and end caps
set handle [open $cell_lef]
set physical {}
set macro ""
foreach line [split [read $handle] \n] {
  if {[regexp {^MACRO (\S+)} $line -> name]} {
    set macro $name
  } elseif {$macro ne "" && [regexp {^\s*CLASS ([^;]+?)\s*;} $line -> class]} {
    if {[regexp {^CORE (SPACER|ANTENNACELL|WELLTAP)$|^ENDCAP} $class]} {
      lappend physical $macro
    }
    set macro ""
  }
}
close $handle
if {[llength $physical] == 0} {
  fail "no physical-only cell class found in $cell_lef"
}

# the top links each partition copy to its Liberty view, so only the top's own module is written
set masters(ring_conc) {RM_IHPSG13_1P_512x32_c2_bm_bist}
set masters(vbc_hub) {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist ring_conc}
read_liberty $cell_lib(typ)
foreach master $masters($level) {
  if {$master eq "ring_conc"} {
    read_liberty $::env(PARTITION_LIBERTY)
  } else {
    read_liberty [sram_lib $master typ]
  }
}
read_verilog $netlist
link_design $level

proc tally {} {
  set counts {}
  foreach instance [get_cells *] {
    dict incr counts [get_property $instance ref_name]
  }
  return $counts
}

set before [tally]
write_verilog -remove_cells $physical $output

# the written netlist must hold every other instance
read_verilog $output
link_design $level
set after [tally]
set removed 0
dict for {cell count} $before {
  set left [expr {[dict exists $after $cell] ? [dict get $after $cell] : 0}]
  if {$cell in $physical} {
    if {$left != 0} {
      fail "$left $cell instances are still in $output"
    }
    incr removed $count
  } elseif {$left != $count} {
    fail "$output holds $left $cell instances, not $count"
  }
}
if {[dict size [dict remove $after {*}[dict keys $before]]] > 0} {
  fail "$output holds cells that $netlist does not"
}
puts "handoff_netlist: wrote $output without $removed physical-only instances"
