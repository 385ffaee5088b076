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

# The 2.2 top's trees that face the partitions landed about 0.1 ns earlier than release
# 2.1's, while the partitions' late capture registers stay at 3.29 ns, so the clk_core pair
# skew from reset_ctrl's partition resets reached 0.535 ns against 0.6. Both facing trees
# aim 0.1 ns later, inside the top's insertion margin (2.80 ns against 3.0).
set clock_target_core_late 2.72
set clock_target_core_gated_late 2.65
