source /opt/signoff/sdc.tcl

# clocks
set core_period 7.5
set ring_period [expr {4 * $core_period}]

create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_ring is the top's clock gate passing one clk_core pulse in four, so it rises with clk_core
# and stays high for half a clk_core period. Its period is exactly four clk_core periods.
create_clock -name clk_ring -period $ring_period -waveform [list 0 [expr {$core_period / 2}]] [get_ports clk_ring]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set core_setup_uncertainty 0.25
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup 1.0 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test inputs
# scan_en is held low in functional mode, so every scan flip-flop takes its functional input and
# the history writer's clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ring ports, west edge
set ring_inputs [get_ports {cw_rx_* ccw_rx_*}]
set ring_outputs [get_ports {cw_tx_* ccw_tx_*}]
set_input_delay -clock clk_ring -min 15.1 $ring_inputs
set_input_delay -clock clk_ring -max 16.7 $ring_inputs
set_output_delay -clock clk_ring -min 0.0 $ring_outputs
set_output_delay -clock clk_ring -max 17.0 $ring_outputs

# top interface, east edge
# The top's and the partition's needs are fixed in ns, and the period's remainder is shared
# equally between the two sides.
set top_input_need 1.4
set partition_input_need 0.85
set top_output_need 1.75
set partition_output_need 1.1
set input_budget [expr {$top_input_need + ($core_period - $core_setup_uncertainty - $top_input_need - $partition_input_need) / 2}]
set output_budget [expr {$top_output_need + ($core_period - $core_setup_uncertainty - $top_output_need - $partition_output_need) / 2}]

set core_inputs [get_ports {tb_* cmd_valid cmd_data}]
set core_outputs [get_ports {cmd_ready res_valid res_data stat_*}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -min -0.2 [get_ports {rst_n tb_* cmd_valid cmd_data res_ready}]
set_input_delay {*}$outside -max $input_budget $core_inputs
set_output_delay {*}$outside -min 0.0 $core_outputs
set_output_delay {*}$outside -max $output_budget [get_ports {res_valid res_data stat_*}]

# The top drives rst_n and res_ready from registers beside each partition, so they take the
# top's share alone and leave the rest of the period to the partition's reset tree and
# result queue.
set_input_delay {*}$outside -max $top_input_need [get_ports {rst_n res_ready}]

# The top takes cmd_ready through its queues' pop into the entries' gates and the drop counts,
# so cmd_ready keeps its own budget and the partition's launch keeps its need.
set cmd_ready_budget [expr {$core_period - $core_setup_uncertainty - $partition_output_need - 0.55}]
set_output_delay {*}$outside -max $cmd_ready_budget [get_ports cmd_ready]

# scan ports
set scan_inputs [get_ports {scan_in scan_mode scan_en}]
set_input_delay -clock clk_core [expr {$core_period / 2}] $scan_inputs
# Every chain ends on its clk_ring segment, so scan_out is launched by clk_ring and timed
# against it with half its period.
set_output_delay -clock clk_ring -min 0.0 [get_ports scan_out]
set_output_delay -clock clk_ring -max [expr {$ring_period / 2}] [get_ports scan_out]
