source [file join [file dirname [info script]] vbc_hub.tcl]

# Release 2.0 is built from the level's own scripts into a folder of its own, around the
# release 2.0 partition.
set level vbc_hub
set partition_dir(ring_conc) $::env(BUILD_ROOT)/ring_conc_r2

# the timebase fenced at mid-height, beside clock_gen, and every scan flop kept in its
# flop's fence
set scan_swap_keeps_fences 1
set timebase_cells u_timebase.*
set timebase_size {120.0 151.2}

# every input's port buffer held through the repairs
set hold_port_buffers 1

# clock gating, with the same least bank as in the partition
set clock_gate_cell sg13g2_slgcp_1
set clock_gating_min_bits 3

# Banks whose load condition clk_half launches stay ungated, so that every crossing stays
# a register pair of the crossing report and its skew check.
set clock_gating_except {
  u_cmd_dist cmd_dropped*
  u_rec_buffer sram_address*
  u_timebase periodic_count*
}

# Synthesis gates no register behind the root's scan mux, nor in a design whose resets
# pass the scan bypass, so each unit is built apart, gated against clocks at its own
# ports, and taken in whole. The clock and reset units stay ungated. A unit's ports take
# 40% of each of its clocks, the divided clocks high for half a clk_core period as their
# gates make them.
set synthesis_apart {
  u_clock_gen clock_gen
  u_reset_ctrl reset_ctrl
  u_timebase timebase
  u_axil_regs axil_regs
  u_cmd_dist cmd_dist
  u_rec_buffer rec_buffer
  u_arm_stats arm_stats
  u_vc_port vc_port
}
set synthesis_ungated {clock_gen reset_ctrl}
set unit_port_share 0.4
set unit_clocks {
  clk_core 8.333 4.1665
  clk_half 16.666 4.1665
  clk_ring 33.332 4.1665
  clk_scan 40.0 20.0
}
set apart_clocks {
  clk_core u_clock_gen/clk_core_out 8.333 4.1665
  clk_half u_clock_gen/clk_half 16.666 4.1665
  clk_ring u_clock_gen/clk_ring 33.332 4.1665
}
