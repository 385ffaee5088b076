source [file join [file dirname [info script]] ring_conc_133.tcl]

# spare cells after global placement, clocked from the clk_core port net ahead of the tree
set spare_plan 1
proc spare_clock_net {} {
  return [[[ord::get_db_block] findBTerm clk_core] getNet]
}
