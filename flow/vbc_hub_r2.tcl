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

# clock tree
# Each gate is placed by its registers and drives them itself where they lie within 60 um,
# about six scan flip-flops' pins and wire at the gate's slew limit, or else through one
# buffer of about 0.2 ns, whose gates hang on trees of their own padded that much lower.
# The gated trees hang from one chain stage and are padded in steps of about 0.1 ns, those
# that face the partitions to 2.70 ns and the rest to 2.60 ns. The ungated registers that
# face the partitions are padded to 2.72 ns and clk_half's to 2.64 ns. The routed sinks then
# stay under the 3.0 ns insertion limit and within 0.6 ns of the partitions' sinks. The
# top's clk_core trees share one buffer at clock_gen, so that the gate's load, and with it
# the partitions' pins, stays as with release 1.2's four trees.
set clock_gate_direct_span 60.0
set clock_gate_drive_buffer sg13g2_buf_4
set clock_gate_drive_delay 0.20
set clock_top_buffer sg13g2_buf_16
set clock_chain_stages_gated 1
set clock_pad_buffer_gated sg13g2_buf_16
set clock_target_step_gated 0.10
set clock_target_core_gated 2.60
set clock_target_core_gated_late 2.70
set clock_target_half_gated 2.60
set clock_target_core_late 2.72
set clock_target_half 2.64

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
