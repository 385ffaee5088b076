source [file join [file dirname [info script]] vbc_hub_r2.tcl]

set partition_dir(ring_conc) $::env(BUILD_ROOT)/ring_conc_133

# units built apart at the 2.1 periods
set core_period 7.5
set core_high [expr {$core_period / 2}]
set unit_clocks [list \
  clk_core $core_period $core_high \
  clk_half [expr {2 * $core_period}] $core_high \
  clk_ring [expr {4 * $core_period}] $core_high \
  clk_scan 40.0 20.0]
set apart_clocks [list \
  clk_core u_clock_gen/clk_core_out $core_period $core_high \
  clk_half u_clock_gen/clk_half [expr {2 * $core_period}] $core_high \
  clk_ring u_clock_gen/clk_ring [expr {4 * $core_period}] $core_high]

# phase outputs
# ring_phase leaves by the middle channel with its register in the west strip. vc_phase and
# axi_phase are left to the placer, which puts their registers by the record buffers and the
# north pins. The clk_ring chain is cut into stages of at most 400 um, so that its branch
# along the channel keeps its slew.
set phase_west_port ring_phase
set phase_registers {
  ring_phase ring_phase$_DFF_PN0_
}
set phase_fence_size {30.24 15.12}

# The reset synchronizer drives ring_phase's reset too, and would follow it west, so
# reset_ctrl is held below clock_gen.
set reset_ctrl_cells *u_reset_ctrl*
set reset_ctrl_size {60.0 75.6}
set clock_chain_stage_length 400.0
set clock_chain_long_trees {clock_ring}
set clock_chain_long_cell sg13g2_buf_16
set clock_target_ring 2.45

# vc_phase and axi_phase drive their pins alone, so they hang on a clk_half tree of their own.
# The phase registers are padded only to the earliest point that keeps them within 0.6 ns of
# the latest top sinks, which the clock alignment check and the shift spread ask for.
set clock_phase_registers {vc_phase$_DFF_PN0_ axi_phase$_DFF_PN0_}
set clock_target_half_phase 2.45

# The 2.1 trees landed about 0.15 ns later than release 2.0's, with the latest top sinks at
# 3.085 ns against the 3.0 ns limit, so every clk_core and clk_half target comes down. The
# partition-facing trees stay within 0.6 ns of the 2.1 partition's sinks, which reach
# 3.34 ns at the late history capture registers.
set clock_target_core 2.64
set clock_target_core_late 2.62
set clock_target_core_gated 2.52
set clock_target_core_gated_late 2.55
set clock_target_half 2.58
set clock_target_half_gated 2.52
