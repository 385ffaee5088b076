set stage place
set stage_input pdn
source [file join [file dirname [info script]] open.tcl]
set_routing_layers -signal $signal_bottom-$signal_top -clock $signal_bottom-$signal_top

# Timing-driven placement would buffer the wire between a synchronizer's two stages,
# which costs settling time and splits the pair that scan stitching keeps together.
# The wires are held only while the placer runs, as the stitch joins them.
set synchronizer_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {\.stage\$} [$inst getName]]} {
    lappend synchronizer_nets [[[$inst findITerm Q] getNet] getName]
  }
}
if {[llength $synchronizer_nets] > 0} {
  set_dont_touch [get_nets $synchronizer_nets]
}

# global placement
set start [clock seconds]
global_placement -timing_driven -routability_driven -density $place_density
puts "global placement: [expr {[clock seconds] - $start}] s"
if {[llength $synchronizer_nets] > 0} {
  unset_dont_touch [get_nets $synchronizer_nets]
}

# spare cells, ahead of the chains and the tree
if {[info exists spare_plan] && $spare_plan} {
  source $flow_dir/spares.tcl
}

# chains are stitched by location once the flops have places
if {[file exists $flow_dir/scan_stitch.tcl]} {
  source $flow_dir/scan_stitch.tcl
}

# port buffers
# Timing-driven placement may already have put a buffer of its own behind an input. Later
# repairs can remove such a buffer, so only those added here count as port buffers.
set placed_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set placed_cells [$inst getName] 1
}
buffer_ports -inputs -buffer_cell $input_port_buffer
buffer_ports -outputs -buffer_cell $output_port_buffer

# The output buffers are held at their size, since the repairs would shrink them to the
# constraints' small load and the level above hangs long wires on them.
set output_buffer_master [[ord::get_db] findMaster $output_port_buffer]
foreach port [all_outputs] {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getMaster] eq $output_buffer_master} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

# Inputs that buffer_ports leaves out, those under case analysis among them, get a
# buffer one by one.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffer_master [[ord::get_db] findMaster $input_port_buffer]
foreach port [all_inputs] {
  set name [get_full_name $port]
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {$net eq "NULL" || [lsearch -exact $clock_ports $name] >= 0} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set first [[lindex $loads 0] getInst]
  set single_buffer [expr {[llength $loads] == 1 && [$first getMaster] eq $port_buffer_master}]
  if {$single_buffer && ![dict exists $placed_cells [$first getName]]} {
    continue
  }
  # Brackets in an instance name keep its parasitics from being read back.
  set label [regsub -all {\W} $name _]
  insert_buffer -net [$net getName] -buffer_cell $input_port_buffer -buffer_name ${label}_port_buffer -net_name ${label}_port

  # The repairs after the tree took such a port buffer out together with the placer's
  # buffer behind it, so it is held.
  if {$single_buffer} {
    [[lindex [$net getITerms] 0] getInst] setDoNotTouch 1
  }
}

# Release 2.0 holds every input's port buffer, since the repairs after the tree took three
# of them out at its top. The released layouts are built as before, without this.
if {[info exists hold_port_buffers] && $hold_port_buffers} {
  set held_buffers 0
  foreach port [all_inputs] {
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getMaster] eq $port_buffer_master} {
        [$iterm getInst] setDoNotTouch 1
        incr held_buffers
      }
    }
  }
  puts "port buffers: $held_buffers input buffers held"
}

# electrical repair and legal places
estimate_parasitics -placement
repair_design
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
detailed_placement
global_connect

check_placement -verbose
check_macros
check_supplies
check_constraints
report_design_area
save_stage

source $flow_dir/report.tcl
