source [file join [file dirname [info script]] ring_conc.tcl]

# Release 2.0 is built from the level's own scripts into a folder of its own.
set level ring_conc

# clock gating
# A gate costs less area than the hold cells of three bits (a22oi_1 at 10.9 um2 against
# the gate's 30.84 um2), the most common hold cell of the release 1.2 netlist.
set clock_gate_cell sg13g2_slgcp_1
set clock_gating_min_bits 3
set clock_gating_except {}

# Power counts as much as area in synthesis, so that the 3-bit position banks, whose
# load condition ends up in their increment, are gated too.
set clock_gating_power_weight 1

