# Othrys-VBC ring-concentrator partition: the specification's limits at the 133.33 MHz speed grade.
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                   # twice the partition's estimate of 16,000

[limits]
ir_drop_pct = 1.5               # the partition's share of the 3% static drop per rail

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# clocks: functional clocks in func at 133.33 MHz, the scan clock in shift
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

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

# throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_max_interp_cycles"
max = 300

[[goal]]
figure = "bench_max_slot_latency_ring_cycles"
max = 5

# the outline, fixed at RTL freeze: 2,308.80 x 521.64 um die, 1,204,362 um2, from the core at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 1205000
