source [file join [file dirname [info script]] vbc_hub_22.tcl]

set partition_dir(ring_conc) $::env(BUILD_ROOT)/ring_conc_23

# clock tree
# On the 2.3 netlist the placer puts ring 3's drop counter and queue count 280 um further
# south than in release 2.2, so the partition-facing tree spans 1,850 um, and the tree
# builder gives it six levels in place of four (0.86 against 0.70 ns). Its chain keeps one
# stage, at clock_gen, which lies near the middle of its registers.
set clock_chain_stages_of {clock_core_late 1}

# The partition resets and the first entry of each command queue, which sends cmd_data and
# loads on cmd_ready, face the partitions but sat 0.1 to 0.2 ns ahead of the other
# partition-facing registers, 0.64 to 0.70 ns from the partitions' latest sinks against
# 0.6. They take their clock one buffer later.
set late_capture_registers {u_reset_ctrl.part_rst_reg* u_cmd_dist.g_queue???.entry?0?*}
set late_capture_cell sg13g2_buf_2

# The top's latest registers, behind gates that drive their banks through a buffer, lay
# 3.067 ns into the flat design against 3.0. The trunk from the clk_core pin, the chain of
# those gates' tree and their drive buffers take stronger cells.
set clock_port_buffer sg13g2_buf_16
set clock_chain_cells_of {clock_core_gated_buffered sg13g2_buf_16}
set clock_gate_drive_buffer sg13g2_buf_8
