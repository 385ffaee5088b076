source /opt/signoff/sdc.tcl

# clocks
set core_period 8.333
set ring_period [expr {4 * $core_period}]

create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_ring is the top's clock gate passing one clk_core pulse in four, so it rises with clk_core
# and stays high for half a clk_core period. Its period is exactly four clk_core periods, or the
# timer finds a 1 ps setup relationship between the two.
create_clock -name clk_ring -period $ring_period -waveform [list 0 [expr {$core_period / 2}]] [get_ports clk_ring]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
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
set core_inputs [get_ports {rst_n tb_* cmd_valid cmd_data res_ready}]
set core_outputs [get_ports {cmd_ready res_valid res_data stat_*}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -min -0.2 $core_inputs
set_input_delay {*}$outside -max 4.3 $core_inputs
set_output_delay {*}$outside -min 0.0 $core_outputs
set_output_delay {*}$outside -max 4.4 [get_ports {res_valid res_data stat_*}]

# In release 2.0 the top takes cmd_ready through its queues' pop into the entries' gates and
# the drop counts, so cmd_ready has a budget of its own, derived in doc/constraints.rst.
set_output_delay {*}$outside -max 6.2 [get_ports cmd_ready]

# scan ports
set scan_inputs [get_ports {scan_in scan_mode scan_en}]
set_input_delay -clock clk_core [expr {$core_period / 2}] $scan_inputs
# Every chain ends on its clk_ring segment, so scan_out is launched by clk_ring and timed
# against it.
set_output_delay -clock clk_ring -min 0.0 [get_ports scan_out]
# Against clk_ring the budget is half its period, the rule for ports without one of their own.
set_output_delay -clock clk_ring -max [expr {$ring_period / 2}] [get_ports scan_out]
