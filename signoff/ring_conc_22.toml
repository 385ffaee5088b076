include = "signoff/ring_conc_133.limits.toml"
design = "designs/ring_conc_22.json"
related_clocks = [["clk_core", "clk_ring"]]

# release 2.2: release 2.1 laid out again with spare cells
[files]
synth = "build/ring_conc_22/synth.v"
def = "build/ring_conc_22/final.def"
gds = "build/ring_conc_22/final.gds"

# results of present submodules missing from the records of the worst run
[[goal]]
figure = "bench_max_missed_results"
max = 0

# release 2.1's goal, the spare registers' clock power included
[[goal]]
figure = "power_mw"
max = 16.5

# The cells are timed with the kit's own Liberty, which synthesis, the layout flow, the
# partition's views and the project's sessions read, in place of the flow platform's copy of
# an earlier revision whose delays are shorter.
[[corner]]
name = "slow_1p08V_125C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/ring_conc_133.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ring_conc.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ring_conc.capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# the record buffers of the top, which the bench builds around the partition
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# port budgets from the top's floorplan and clock plan (doc/constraints.rst)
[[timing.port]]
name = ["cw_rx_*", "ccw_rx_*", "cw_tx_*", "ccw_tx_*"]
modes = ["func"]
input_ns = [15.1, 16.7]
output_ns = [0.0, 17.0]
against = "pin"

[[timing.port]]
name = ["tb_*", "cmd_*", "res_valid", "res_data*", "stat_*"]
modes = ["func"]
input_ns = [-0.2, 3.9]
output_ns = [0.0, 3.95]
against = "mean"

[[timing.port]]
name = ["rst_n", "res_ready"]
modes = ["func"]
input_ns = [-0.2, 1.4]
against = "mean"

[[timing.port]]
name = ["*"]
input_pct = [50, 50]
output_pct = [0, 50]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 20

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition's resets and clocks are switched for test in the top, so the partition reads only scan_en; the port keeps the partition's test interface the same as the top's"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next, open while the launching clock is low, to give the next domain half a shift cycle of hold"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"
