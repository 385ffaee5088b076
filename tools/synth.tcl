set level [lindex $argv 0]
set output [lindex $argv 1]
set unit [lindex $argv 2]
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
source $root/flow/$level.tcl
set_thread_count $::env(THREADS)

# A unit built apart is synthesized alone, for the level to take in whole.
if {$unit ne ""} {
  set top $unit
  set synthesis_blackboxes {}
  if {[lsearch -exact $synthesis_ungated $unit] >= 0} {
    unset -nocomplain clock_gating_min_bits
  }
}

# libraries and wire model
read_liberty $cell_lib(slow)
foreach master $sram_masters {
  read_liberty [sram_lib $master slow]
}
read_lef $tech_lef
read_lef $cell_lef
set_dont_use $dont_use_synthesis

# Registers stay as written, each with its own polarity, so that the netlist
# pairs with the RTL register for register in sign-off and equivalence.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set options [list -top $top]
foreach module $synthesis_blackboxes {
  lappend options -blackbox $module
}
if {$unit eq "" && [info exists synthesis_apart]} {
  foreach {instance module} $synthesis_apart {
    lappend options -blackbox $module
  }
}
read_rtl {*}$options [lsort [glob $::env(RTL_DIR)/*.sv]]
link_design

# The always-enabled clock gate would be folded away without this.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# the constraints source the sign-off helper for port budgets
# A unit built apart has only its clocks. With those units left out, the level's clocks
# start at their pins.
# A gated unit's inputs and outputs take a share of the fastest of its clocks, whose edges
# every slower clock shares, and the layout repairs the paths between units. Ports timed
# to two clocks would leave the whole unit ungated.
if {$unit ne ""} {
  set clock_file [file rootname $output].clocks.sdc
  set clocks [open $clock_file w]
  set fastest ""
  foreach {port period high} $unit_clocks {
    if {[llength [get_ports -quiet $port]] > 0} {
      puts $clocks "create_clock -name $port -period $period -waveform {0 $high} \[get_ports $port\]"
      if {$fastest eq "" || $period < $fastest_period} {
        set fastest $port
        set fastest_period $period
      }
    }
  }
  if {$fastest ne "" && [info exists clock_gating_min_bits]} {
    set budget [expr {$unit_port_share * $fastest_period}]
    puts $clocks "set_input_delay -clock $fastest $budget \[all_inputs -no_clocks\]"
    puts $clocks "set_output_delay -clock $fastest $budget \[all_outputs\]"
  }
  close $clocks
  read_sdc $clock_file
} else {
  read_sdc -read_dir /opt/signoff $sdc_file
  if {[info exists apart_clocks]} {
    set clock_file [file rootname $output].clocks.sdc
    set clocks [open $clock_file w]
    foreach {clock pin period high} $apart_clocks {
      puts $clocks "create_clock -name $clock -period $period -waveform {0 $high} \[get_pins $pin\]"
    }
    close $clocks
    read_sdc $clock_file
  }
}

# Release 2.0 levels gate the clock of every bank of at least clock_gating_min_bits
# registers that shares a load condition. Units named in clock_gating_except keep
# their hold logic.
# clock_gating_except pairs an instance with register patterns inside it, which a unit
# built apart takes as its own.
if {[info exists clock_gating_min_bits]} {
  set gating_options [list -cells $clock_gate_cell -min_bits $clock_gating_min_bits]
  set except {}
  foreach {instance pattern} $clock_gating_except {
    if {$unit eq ""} {
      lappend except $instance.$pattern
    } elseif {[dict exists $synthesis_apart $instance] && [dict get $synthesis_apart $instance] eq $unit} {
      lappend except $pattern
    }
  }
  if {[llength $except] > 0} {
    lappend gating_options -except $except
  }
  set_clock_gating {*}$gating_options
}

# A weight of power lets synthesis see the load condition of a bank that it builds into
# a count, such as the partition's 3-bit history positions, which it otherwise takes for
# bits of their own and leaves ungated.
if {[info exists clock_gating_min_bits] && [info exists clock_gating_power_weight]} {
  synthesize -power $clock_gating_power_weight
} else {
  synthesize
}
report_results
report_cell_usage > [file rootname $output].cells.rpt
report_design_area >> [file rootname $output].cells.rpt

# With units built apart, this run gives the level around them and the list of units, each
# of which is then built in a run of its own and taken into the level's netlist in place of
# its instance (run_synthesis_apart).
if {$unit eq "" && [info exists synthesis_apart]} {
  write_netlist [file rootname $output].level.v
  set units [open [file rootname $output].units w]
  foreach {instance module} $synthesis_apart {
    puts $units "$instance $module"
  }
  close $units
} else {
  write_netlist $output
}
