# Othrys-VBC ring-concentrator partition: the specification's limits.
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                   # twice the partition's estimate of 16,000

[limits]
ir_drop_pct = 1.5               # the partition's share of the 3% static drop per rail

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# clocks: functional clocks in func, the scan clock in shift
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 33.333
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# any other clock the SDC defines
[[timing.clock]]
name = ["*"]
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_max_interp_cycles"
max = 300

[[goal]]
figure = "bench_max_slot_latency_ring_cycles"
max = 5
