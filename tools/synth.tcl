set level [lindex $argv 0]
set output [lindex $argv 1]
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
source $root/flow/$level.tcl
set_thread_count $::env(THREADS)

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
read_rtl {*}$options [lsort [glob $::env(RTL_DIR)/*.sv]]
link_design

# The always-enabled clock gate would be folded away without this.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# the constraints source the sign-off helper for port budgets
read_sdc -read_dir /opt/signoff $sdc_file
synthesize
report_results
report_cell_usage > [file rootname $output].cells.rpt
report_design_area >> [file rootname $output].cells.rpt
write_netlist $output
