# clocks
set core_period 7.5

create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_half is created on the output of its clock gate in clock_gen. The gate passes every second
# root pulse, so clk_half rises on clk_core edges 1, 3, 5 and is high for half a clk_core period.
create_generated_clock -name clk_half -source [get_ports clk_core] -master_clock clk_core \
    -edges {1 2 5} [get_pins u_clock_gen.u_gate_half.u_cell/GCLK]

# clk_ring is created on the output of its clock gate in clock_gen, which passes every fourth
# root pulse.
create_generated_clock -name clk_ring -source [get_ports clk_core] -master_clock clk_core \
    -edges {1 2 9} [get_pins u_clock_gen.u_gate_ring.u_cell/GCLK]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 0.5 [get_clocks clk_half]
set_clock_uncertainty -setup 1.0 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test inputs
# scan_mode is held low in functional mode, so the root mux selects clk_core and the clock
# gates follow their own enables.
set_case_analysis 0 [get_ports scan_mode]
# scan_en is held low in functional mode, so every scan flip-flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# reset
set_input_delay -clock clk_core [expr {$core_period / 2}] [get_ports rst_n]
# rst_n is asserted asynchronously and released through the two-stage synchronizer in
# reset_ctrl. It has no clock of its own, so its path is bounded to one clk_core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# The release is resynchronized, so the asynchronous input has no hold check.
set_false_path -hold -from [get_ports rst_n]

# ring ports, west edge
set ring_inputs [get_ports {ring*_rx_data ring*_rx_valid ring*_rx_frame}]
set ring_outputs [get_ports {ring*_tx_data ring*_tx_valid ring*_tx_frame ring_phase}]
set_input_delay -clock clk_ring 16.7 $ring_inputs
set_output_delay -clock clk_ring -min 0.0 $ring_outputs
set_output_delay -clock clk_ring -max 15.0 $ring_outputs

# valve controller port, east edge
set vc_inputs [get_ports {vc_rec_ready vc_cmd_data vc_cmd_valid}]
set vc_outputs [get_ports {vc_rec_data vc_rec_valid vc_rec_last vc_cmd_ready vc_cmd_space vc_phase}]
set_input_delay -clock clk_half 7.5 $vc_inputs
set_output_delay -clock clk_half -min 0.0 $vc_outputs
set_output_delay -clock clk_half -max 6.7 $vc_outputs

# AXI4-Lite, north edge
set axi_inputs [get_ports {axi_awaddr axi_awvalid axi_wdata axi_wstrb axi_wvalid axi_bready axi_araddr axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp axi_bvalid axi_arready axi_rdata axi_rresp axi_rvalid axi_phase}]
set_input_delay -clock clk_half 8.3 $axi_inputs
set_output_delay -clock clk_half -min 0.0 $axi_outputs
set_output_delay -clock clk_half -max 8.3 $axi_outputs

# phase outputs
# The outside registers a phase output at the clk_core edge after its divided clock's edge. The
# interface budget alone lets the toggle fall on either side of that edge at different corners,
# so each phase output is also held between the two clk_core edges.
set phase_outputs [get_ports {ring_phase vc_phase axi_phase}]
set_output_delay -clock clk_core -add_delay -min 0.0 $phase_outputs
set_output_delay -clock clk_core -add_delay -max 3.5 $phase_outputs

# scan ports
# clk_scan reaches only the unselected input of the root mux here, and takes the scan budget.
set scan_inputs [get_ports {clk_scan scan_in scan_mode scan_en}]
set_input_delay -clock clk_core [expr {$core_period / 2}] $scan_inputs
set partition_scan_outputs {}
set top_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
  if {$chain < 16} {
    lappend partition_scan_outputs "scan_out\[$chain\]"
  } else {
    lappend top_scan_outputs "scan_out\[$chain\]"
  }
}
set half_period [expr {2 * $core_period}]
set ring_period [expr {4 * $core_period}]
# Chains 0 to 15 end on the partitions' clk_ring segments, so their scan_out bits are
# timed against clk_ring.
set_output_delay -clock clk_ring -min 0.0 [get_ports $partition_scan_outputs]
# Half the clk_ring period, the rule for ports without one of their own, lets these bits
# cross the top from a partition sink at 3.2 ns.
set_output_delay -clock clk_ring -max [expr {$ring_period / 2}] [get_ports $partition_scan_outputs]
# The top's own chains end on clk_half flops, so their scan_out bits are timed against
# clk_half.
set_output_delay -clock clk_half -min 0.0 [get_ports $top_scan_outputs]
# One of the top's chains ends on the ring_phase register behind its clk_half segment. Its
# bit is held to half the clk_half period all the same, which is tighter than half the
# clk_ring period.
set_output_delay -clock clk_half -max [expr {$half_period / 2}] [get_ports $top_scan_outputs]
