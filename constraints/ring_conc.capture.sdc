# clocks
set scan_period 40.0

# In capture mode the top's clock mux and gates pass clk_scan to both clock ports, so both
# trees run from one clk_scan edge.
create_clock -name clk_scan -period $scan_period [get_ports {clk_core clk_ring}]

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
# scan_en is held low for the capture pulse, so every scan flip-flop takes its functional input and
# the history writer's clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# every port on clk_scan
set data_inputs [get_ports {rst_n scan_in scan_mode scan_en cw_rx_* ccw_rx_* tb_* cmd_valid cmd_data res_ready}]
set_input_delay -clock clk_scan [expr {$scan_period / 2}] $data_inputs
set_output_delay -clock clk_scan -min 0.0 [all_outputs]
set_output_delay -clock clk_scan -max [expr {$scan_period / 2}] [all_outputs]
