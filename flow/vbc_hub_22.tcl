source [file join [file dirname [info script]] vbc_hub_133.tcl]

set partition_dir(ring_conc) $::env(BUILD_ROOT)/ring_conc_22

# spare cells after global placement
# Their registers are clocked from clock_gen's clk_core gate, the net that the top's
# ungated clk_core registers share ahead of the tree.
set spare_plan 1
proc spare_clock_net {} {
  set gate [[ord::get_db_block] findInst $::clock_gate_core]
  if {$gate eq "NULL"} {
    fail "spares: no instance $::clock_gate_core"
  }
  return [[$gate findITerm GCLK] getNet]
}
