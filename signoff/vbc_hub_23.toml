include = ["signoff/vbc_hub_133.limits.toml", "$long_runs"]
design = "designs/vbc_hub_23.json"

[vars]
# the extra bench's long runs, which CI's mutant check replaces with
# signoff/vbc_hub_tb.no_long_runs.toml to keep within its time
long_runs = "signoff/vbc_hub_tb.long_runs.toml"
# an early run before the partition is placed points this at views of its netlist
ring_views = "build/ring_conc_23"

# release 2.3: release 2.2 with its function repairs, laid out again around the release 2.3 partition
[files]
synth = "build/vbc_hub_23/synth.v"
def = "build/vbc_hub_23/final.def"
gds = "build/vbc_hub_23/final.gds"

# the cases of the release 2.3 repairs, beside the released bench's twelve runs
[[extra_bench]]
top = "vbc_hub_tb"
files = ["build/r23/src/tb/vbc_hub_tb.sv"]
plusargs = ["+test=stale_frame_start", "+test=reset_held_commands", "+test=reset_repeat"]

# results of present submodules missing from the records of the worst run
[[goal]]
figure = "bench_max_missed_results"
max = 0

# release 2.1's goal, the spare registers' clock power included
[[goal]]
figure = "power_mw"
max = 82.1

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
sdc = ["constraints/vbc_hub_133.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vbc_hub.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vbc_hub.capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "ring_conc"
lef = "build/ring_conc_23/ring_conc.lef"
gds = "build/ring_conc_23/final.gds"
lib = { slow = "$ring_views/ring_conc_slow.lib", typical = "$ring_views/ring_conc_typ.lib", fast = "$ring_views/ring_conc_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin, asserted asynchronously and released through the two-stage synchronizer in reset_ctrl"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in scan mode reset_ctrl passes rst_n straight to every register so that no shifting register resets another, and rst_n is held high while the chains shift and capture"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "the register file decodes address bits 11:2"

[[allow]]
what = "unread_input"
names = ["vc_cmd_data[32]", "vc_cmd_data[33]", "vc_cmd_data[34]", "vc_cmd_data[35]", "vc_cmd_data[36]", "vc_cmd_data[37]", "vc_cmd_data[38]", "vc_cmd_data[39]", "vc_cmd_data[40]", "vc_cmd_data[41]", "vc_cmd_data[42]", "vc_cmd_data[43]", "vc_cmd_data[44]", "vc_cmd_data[45]", "vc_cmd_data[46]", "vc_cmd_data[47]", "vc_cmd_data[48]", "vc_cmd_data[49]", "vc_cmd_data[50]", "vc_cmd_data[51]", "vc_cmd_data[52]", "vc_cmd_data[53]", "vc_cmd_data[54]"]
reason = "bits 54:32 of a valve-controller command are ignored"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next, open while the launching clock is low, to give the next domain half a shift cycle of hold"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"

# planted in the frozen RTL, which the patched copies are made from again
[[fault]]
patch = "tests/faults/slow_history_write.patch"
build = "make r23-sources"
fails = "bench"
