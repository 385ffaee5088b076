source [file join [file dirname [info script]] ring_conc_133.tcl]

# spare cells after global placement, clocked from the clk_core port net ahead of the tree
set spare_plan 1
proc spare_clock_net {} {
  return [[[ord::get_db_block] findBTerm clk_core] getNet]
}

# clock tree
# The 2.2 clk_core tree lands about 0.08 ns later than release 2.1's, and clk_ring padded to
# its mean put the partitions' clk_ring edges 0.68 ns after the top's earliest clk_core
# sinks, against 0.6. clk_ring keeps its own insertion, about 0.15 ns before clk_core's
# mean, which the partition's crossings and hold repair take.
set balanced_clocks {}
