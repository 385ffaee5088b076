# Othrys-VBC hub, top level: the specification's limits at the 133.33 MHz speed grade.
kind = "block"
kit = "ihp-sg13g2"
cells = 23000                   # twice the top's own estimate of 11,500

[limits]
ir_drop_pct = 1.5               # the top's share of the 3% static drop per rail

[routing]
top_layer = "TopMetal2"

# clocks: functional clocks in func at 133.33 MHz, the scan clock in shift
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_half"]
modes = ["func"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 30.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# scan capture, where the design times it as a mode of its own
[[timing.clock]]
name = ["clk_scan"]
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]
optional = true

# any other clock the SDC defines
[[timing.clock]]
name = ["*"]
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# ports, against an ideal division of clk_core at the clk_core pin
[[timing.port]]
name = ["ring*"]
modes = ["func"]
input_ns = [16.7, 16.7]
output_ns = [0.0, 15.0]
against = "pin"

[[timing.port]]
name = ["vc_*"]
modes = ["func"]
input_ns = [7.5, 7.5]
output_ns = [0.0, 6.7]
against = "pin"

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [8.3, 8.3]
output_ns = [0.0, 8.3]
against = "pin"

[[timing.port]]
name = ["*"]
input_pct = [50, 50]
output_pct = [0, 50]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 20

# throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_max_interp_cycles"
max = 300

[[goal]]
figure = "bench_max_slot_latency_ring_cycles"
max = 5

# the outline, fixed at RTL freeze: 2,938.08 x 2,222.64 um die, 6,530,309 um2, about 1.3:1
[[goal]]
figure = "die_area_um2"
max = 6531000
