# history banks
set banks {}
foreach inst [macro_instances] {
  if {[string match $hist_master [[$inst getMaster] getName]]} {
    lappend banks $inst
  }
}
if {[llength $banks] != 2} {
  fail "expected two history banks of $hist_master, found [llength $banks]"
}

# The even bank sits against the north edge in R0 with its pins down, and the odd
# bank against the south edge in MX with its pins up. The odd bank is moved west
# by its width and a channel, so each pin edge faces a logic band of its own.
foreach inst $banks {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set north_x [snap [expr {$core_x1 - $hist_east_margin - $width}] $core_x0 $site_width]
  if {[string match *even* [$inst getName]]} {
    place_macro -macro_name [$inst getName] -location [list $north_x [expr {$core_y1 - $height}]] -orientation R0 -exact
  } elseif {[string match *odd* [$inst getName]]} {
    set south_x [snap [expr {$north_x - $hist_stagger - $width}] $core_x0 $site_width]
    place_macro -macro_name [$inst getName] -location [list $south_x $core_y0] -orientation MX -exact
  } else {
    fail "history bank [$inst getName] is neither even nor odd"
  }
}

# pins
set middle [expr {$die_y1 / 2.0}]
set west [ports_matching $pins_west]
set east_middle [ports_matching $pins_east_middle]
set east {}
foreach name [ports_matching $pins_east] {
  if {[lsearch -exact $east_middle $name] < 0} {
    lappend east $name
  }
}
set south [ports_matching $pins_south]
set assigned [concat $west $east_middle $east $south]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $assigned [$bterm getName]] < 0} {
    fail "port [$bterm getName] has no edge"
  }
}
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east_middle -region right:[expr {$middle - 10}]-[expr {$middle + 10}]
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $south -region bottom:[expr {$core_x0 + 20}]-[expr {$core_x0 + 20 + $pins_south_span}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 10
