# clocks
set scan_period 40.0

create_clock -name clk_scan -period $scan_period [get_ports clk_scan]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 1.0 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test inputs
# scan_mode is held high in capture mode, so the root mux selects clk_scan and the clock gates'
# test enables hold all three gates open. Every tree then runs from one clk_scan edge.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is held low for the capture pulse, so every scan flip-flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# reset
set_input_delay -clock clk_scan [expr {$scan_period / 2}] [get_ports rst_n]
# In scan mode reset_ctrl passes rst_n straight to the reset of every register, the partitions'
# included. It has no clock of its own, so its path is bounded to one clk_scan period.
set_max_delay $scan_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n is held steady through shift and capture, so the asynchronous input has no removal check.
set_false_path -hold -from [get_ports rst_n]

# every other port on clk_scan
# clk_core reaches only the unselected input of the root mux in capture mode.
set data_inputs [get_ports {clk_core scan_in scan_mode scan_en ring*_rx_* vc_rec_ready vc_cmd_data vc_cmd_valid \
    axi_awaddr axi_awvalid axi_wdata axi_wstrb axi_wvalid axi_bready axi_araddr axi_arvalid axi_rready}]
set_input_delay -clock clk_scan [expr {$scan_period / 2}] $data_inputs
set_output_delay -clock clk_scan -min 0.0 [all_outputs]
set_output_delay -clock clk_scan -max [expr {$scan_period / 2}] [all_outputs]
