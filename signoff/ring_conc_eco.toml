include = "signoff/ring_conc.limits.toml"
design = "designs/ring_conc_eco.json"
related_clocks = [["clk_core", "clk_ring"]]

# release 1.2: the functional ECO on the released routed partition
[files]
synth = "build/ring_conc_eco/synth.v"
def = "build/ring_conc_eco/final.def"
gds = "build/ring_conc_eco/final.gds"

[frozen]
start = "build/ring_conc/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# the cells whose logic the ECO replaces, as its patch removes them (make eco-frozen-list)
except = [
  "_17131_", "_17142_", "_17143_", "_17144_", "_17145_", "_17146_", "_17147_", "_17149_",
  "_17150_", "_17151_", "_17155_", "_17156_", "_17158_", "_17159_", "_17160_", "_17161_",
  "_17163_", "_17164_", "_17166_", "_17167_", "_17169_", "_17170_", "_17172_", "_17173_",
  "_17175_", "_17176_", "_17368_", "_17369_", "_17371_", "_17372_", "_17373_", "_17374_",
  "_17375_", "_17376_", "_17378_", "_17379_", "_17380_", "_17381_", "_17382_", "_17383_",
  "_17384_", "_17385_", "_17386_", "_17387_", "_17388_", "_17389_", "_17390_", "_17391_",
  "_17392_", "_17393_", "_17394_", "_17395_", "_17465_", "_17466_", "_17467_", "_17470_",
  "_17525_", "_17540_", "_17641_", "_17651_", "_17652_", "_17750_", "_17771_", "_17792_",
  "_17793_", "_17794_", "_17880_", "_17881_", "_23698_", "_23872_", "_23959_", "_24047_",
  "_24050_", "_24051_", "_24053_", "_24054_", "_24056_", "_24058_", "_24059_", "_24060_",
  "_24061_", "_24062_", "_24212_", "_24213_", "_25142_", "_25143_", "_25144_", "_25145_",
  "_25419_", "_25420_", "_25421_", "_25423_", "_25424_", "_25425_", "_25426_", "_25427_",
  "_25428_", "_25430_", "_25441_", "_25442_", "_25443_", "_25444_", "_25445_", "_25446_",
  "_25447_", "_25448_", "_25449_", "_25450_", "_25451_", "_25452_", "_25453_", "_25454_",
  "_25455_", "_25456_", "_25457_", "_25458_", "_25459_", "_25460_", "_25461_", "_25462_",
  "_25463_", "_25464_", "_25465_", "_25466_", "_25467_", "_25468_", "_33278_", "_33280_",
  "_33281_", "_33283_", "_33284_", "_33285_", "_33286_", "_33287_", "_33288_", "_33289_",
  "_33290_", "_33556_", "_33557_", "_33558_", "_33880_", "_33881_", "_33882_", "_33883_",
  "_33884_", "_33966_", "_33967_", "_33968_", "_33969_", "_33972_", "_34060_", "hold4637",
  "hold4638", "hold4647", "hold4654", "hold4656", "hold4657", "hold4662", "hold4668", "hold4669",
  "hold4680", "hold4685", "hold4710", "hold4806", "hold5101", "hold5392", "hold5393", "rebuffer1160",
  "rebuffer1204", "rebuffer1226", "rebuffer1279", "rebuffer1280", "rebuffer1281", "rebuffer1282", "rebuffer1317", "rebuffer1346",
  "rebuffer1347", "rebuffer1348", "rebuffer1349", "rebuffer1350", "rebuffer1351", "rebuffer1352", "rebuffer1353", "rebuffer1354",
  "rebuffer1356", "rebuffer1357", "rebuffer2637", "rebuffer2638", "rebuffer2639", "rebuffer2640", "rebuffer2641", "rebuffer2642",
  "rebuffer2643", "rebuffer2960", "rebuffer4200", "remap4307",
]
reason = "the ECO changes the history writer's bank arbitration and the logic that reads it, so the partition keeps its ports, pins, pin order, outline and clock tree, and every placed cell stays where it was but those listed, which the ECO removes because new cells take over their logic"

# results of present submodules missing from the records of the worst run
[[goal]]
figure = "bench_max_missed_results"
max = 0

# the ECO's size against its start, recorded
[[goal]]
figure = "eco_cells_added"
value = "cells_added"

[[goal]]
figure = "eco_cells_removed"
value = "cells_removed"

[[goal]]
figure = "eco_cells_resized"
value = "cells_resized"

[[goal]]
figure = "eco_cells_moved"
value = "cells_moved"

[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"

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
sdc = ["constraints/ring_conc.func.sdc"]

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
name = ["rst_n", "tb_*", "cmd_*", "res_*", "stat_*"]
modes = ["func"]
input_ns = [-0.2, 4.3]
output_ns = [0.0, 4.4]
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
