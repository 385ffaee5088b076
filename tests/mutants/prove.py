#!/usr/bin/env python3
"""Equivalence proof of a mutated partition against the frozen RTL.

usage: prove.py MUTANT OUTDIR [--engine ENGINE] [--timeout SECONDS] [--registers [--idle-start]]
                [--depth STEPS] [--bmc] [--rtl DIR]

MUTANT names a patch in tests/mutants/patches, by its leading number or its whole name.
--rtl takes the partition's RTL from DIR in place of rtl/, such as the patched copies of a
release built from eco/. The patches named eco_* are mutants of release 1.2 and take
build/eco/src/rtl unless --rtl is given. --bmc searches for a difference from the zero
start up to --depth steps and never reports a pass.
"""
import json
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "mutants"
RTL = ROOT / "rtl"
ECO_RTL = (ROOT / "build" / "eco" / "src" / "rtl").resolve()
FILES = ["break_locator.sv", "clock_gate.sv", "cmd_queue.sv", "hist_writer.sv", "hop_tracker.sv",
         "interp_lane.sv", "ring_conc.sv", "ring_rx.sv", "ring_tx.sv", "sram_512x32.sv"]

# The clk_ring side reaches the history only through the take registers, and the macros
# answer only through their read data, so both are cut and fed alike to the two copies.
TAKES = ["cw_take_toggle", "cw_take_index", "cw_take_word", "ccw_take_toggle", "ccw_take_index",
         "ccw_take_word"]
PINS = ["bank_enable", "bank_write", "bank_read", "bank_address", "bank_write_data"]
RESULTS = ["res_valid", "res_data"]

# Outside the snapshot's own clocking, the snapshot registers are cut as well, together
# with the gated clock, and the lanes' requests to the writer are compared instead. Until
# the first step at which the copies differ, both writers have seen the same inputs.
SNAPSHOT = ["snapshot_position", "snapshot_count"]
REQUESTS = ["bank_request", "bank_request_address"]
EDGE_MODELLED = {"9_snapshot_clock", "eco_12_snapshot_position"}

# With --registers every register of the two copies is compared as well. The mutant's
# logic reads the original's value of each register that must agree, so that both copies
# share their logic and k-induction can close the proof. This is sound because each such
# register is compared at every step. A register named here keeps its own value and may
# differ while its condition is low. The condition is a register of the original or the
# modelled clk_core, and a register without one is not compared.
LANE = "g_lane[0].u_lane."
MAY_DIFFER = {
    "9_snapshot_clock": {
        # the writer's snapshot registers, which take the lane's port names
        LANE + "snapshot_position": "clk_core",
        LANE + "snapshot_count": "clk_core",
        # the mutant's latch is open in the other half cycle
        "u_writer.u_snapshot_gate.u_cell.enable": None,
    },
    "98_start_issue_index": {
        LANE + "issue_index": LANE + "issue_valid",
        LANE + "granted_index": LANE + "granted_valid",
        LANE + "granted_bank": LANE + "granted_valid",
        LANE + "returned_index": LANE + "returned_valid",
        LANE + "returned_bank": LANE + "returned_valid",
    },
    # the lane reads the snapshot only while it runs, and every start loads it
    "eco_12_snapshot_position": {
        LANE + "snapshot_position": LANE + "running",
    },
    # the mutant's waits stay at zero, and the arbitration must agree without them
    "eco_90_pending_wait": {
        "u_writer.pending_wait": None,
    },
}

# A register that the mutant no longer resets powers up with any value in the mutant, in
# place of the zero start of every other flip-flop.
UNRESET = {
    "eco_12_snapshot_position": [LANE + "snapshot_position"],
}

# With --idle-start a strobe is taken to find the lane idle, which release 1.2 asserts as a
# rule of use in interp_lane. This limits the inputs, so a proof with it covers only the
# partition used that way.
BUSY = [LANE + n for n in ("running", "issue_valid", "granted_valid", "returned_valid", "sample_valid",
                           "divide_valid", "product_valid", "correction_valid", "result_valid")]

# Invariants that a proof asserts beside the comparisons, so that its induction closes.
# They are checked like every other assertion, so they add no assumption. {gold:NAME} and
# {gate:NAME} name a register of either copy. ring_count counts clk_core cycles from a
# clk_ring edge at zero, so they suit only a proof that is not edge-modelled, and
# toggle_last holds the take toggles {ccw, cw} of the last cycle.
WRITER_INVARIANTS = [
    # the takes were seen in the last cycle
    "!rst_n || {gold:u_writer.toggle_seen} == toggle_last",
    # a write waits at most until the next clk_ring edge, so both waits follow the edge
    "!{gold:u_writer.pending_valid}[0] || {gold:u_writer.pending_wait}[1:0] == ring_count - 2'd1",
    "!{gold:u_writer.pending_valid}[1] || {gold:u_writer.pending_wait}[3:2] == ring_count - 2'd1",
    # the lane walks its submodules in order
    "!{gold:%sissue_valid} || {gold:%srunning}" % (LANE, LANE),
    "!{gold:%sissue_phase} || {gold:%sissue_valid}" % (LANE, LANE),
    "{gold:%slookup_index}[6:0] == {gold:%slookup_step}" % (LANE, LANE),
    "!{gold:%sissue_valid} || {gold:%slookup_index} == {1'b0, {gold:%sissue_index}} + 8'd1" % (LANE, LANE, LANE),
]
INVARIANTS = {
    "eco_90_pending_wait": WRITER_INVARIANTS + ["{gate:u_writer.pending_wait} == '0"],
}

# outputs whose cones hold neither the history writer nor the lanes
UNRELATED = ["cw_tx_*", "ccw_tx_*", "stat_*", "cmd_ready", "scan_out"]


def pattern(wire):
    return "ring_conc/w:" + wire.replace("[", "\\[").replace("]", "\\]")


def prepare(name, rtl, out, cut, exposed, registers, kept):
    files = " ".join(str(rtl / f) for f in FILES)
    unrelated = " ".join(f"ring_conc/o:{w}" for w in UNRELATED)
    cone = unrelated + " %u" * (len(UNRELATED) - 1) + " %ci*"
    renames = "\n".join(f"rename {w}.i shared_{w}" for w in cut)
    return f"""
design -reset
read_slang --ignore-assertions --top ring_conc {files} {HERE / 'cells.sv'}
hierarchy -top ring_conc
proc
flatten
select -assert-none {cone} ring_conc/w:u_writer.* ring_conc/w:g_lane* %u %i
expose -cut {" ".join(f"ring_conc/{w}" for w in cut)}
expose {" ".join(f"ring_conc/{w}" for w in exposed)}
delete ring_conc/t:RM_IHPSG13_1P_512x32_c2_bm_bist
delete -output {" ".join(f"ring_conc/o:{w}" for w in cut)} {unrelated}
cd ring_conc
{renames}
cd ..
opt_clean -purge
{shared(name, kept) if registers else ""}
rename ring_conc {name}
write_rtlil {out / (name + '.il')}
write_json {out / (name + '.json')}
"""


def shared(name, kept):
    registers = "ring_conc/t:$*dff* ring_conc/t:$dlatch* %u %co:+[Q] ring_conc/w:* %i ring_conc/x:* %d"
    if name == "gold":
        return f"select -set registers {registers}\nexpose @registers"
    if not kept:
        return f"select -set registers {registers}\nexpose -cut @registers"
    own = " ".join(pattern(w) for w in kept) + " %u" * (len(kept) - 1)
    return f"select -set registers {registers} {own} %d\nexpose -cut @registers\nexpose {own}"


def escaped(name):
    return name if name.replace("_", "a").isalnum() else "\\" + name + " "


def wrapper(ports, edges, merged, may_differ, takes_reset, idle_start, invariants):
    inputs = [(n, p) for n, p in ports.items() if p["direction"] == "input"]
    outputs = [(n, p) for n, p in ports.items() if p["direction"] == "output"]
    free = [(n, p) for n, p in inputs if not (edges and n == "clk_core")]
    lines = ["module proof_top ("]
    lines.append(",\n".join(f"  input [{len(p['bits']) - 1}:0] {n}" for n, p in free))
    lines.append(");")
    takes = [n for n, _ in inputs if n.startswith("shared_") and "take" in n]
    width = sum(len(ports[n]["bits"]) for n in takes)
    lines.append(f"  wire [{width - 1}:0] take_now = {{{', '.join(takes)}}};")
    lines.append(f"  reg [{width - 1}:0] take_last = '0;")
    lines.append("  reg [1:0] ring_count = 2'd0;")
    lines.append("  always @($global_clock) take_last <= take_now;")
    if edges:
        # every step is one edge of clk_core, and the take registers change only at every
        # fourth rising edge
        lines.append("  reg clk_core = 1'b0;")
        lines.append("  reg clk_last = 1'b0;")
        lines.append("  always @($global_clock) clk_core <= !clk_core;")
        lines.append("  always @($global_clock) clk_last <= clk_core;")
        lines.append("  always @($global_clock) if (clk_core && !clk_last) ring_count <= ring_count + 2'd1;")
        lines.append("  wire ring_edge = clk_core && !clk_last && ring_count == 2'd0;")
    else:
        # every step is one clk_core cycle
        lines.append("  always @($global_clock) ring_count <= ring_count + 2'd1;")
        lines.append("  wire ring_edge = ring_count == 2'd0;")
    if takes_reset:
        # the break locator clears its take registers with the partition
        lines.append("  always @* if (!rst_n) assume (take_now == '0); else if (!ring_edge) assume (take_now == take_last);")
    else:
        lines.append("  always @* if (!ring_edge) assume (take_now == take_last);")
    lines.append("  always @* assume (scan_en == 1'b0 && scan_mode == 1'b0);")
    wires = {n: f"o{index}" for index, (n, _) in enumerate(outputs)}
    for n, p in outputs:
        lines.append(f"  wire [{len(p['bits']) - 1}:0] gold_{wires[n]}, gate_{wires[n]};")
    for side in ("gold", "gate"):
        connections = [f".{n}({n})" for n, _ in inputs]
        connections += [f".{escaped(n)}({side}_{wires[n]})" for n, _ in outputs]
        if side == "gate":
            connections += [f".{escaped(n + '.i')}(gold_{wires[n]})" for n in merged]
        lines.append(f"  {side} u_{side} (" + ", ".join(connections) + ");")
    if invariants:
        lines.append("  reg [1:0] toggle_last = 2'd0;")
        lines.append("  always @($global_clock) toggle_last <= {shared_ccw_take_toggle, shared_cw_take_toggle};")
    if idle_start:
        busy = " || ".join(f"gold_{wires[n]} != '0" for n in BUSY)
        lines.append(f"  always @* if (rst_n && gold_{wires[LANE + 'start']}) assume (!({busy}));")
    lines.append("  always @* begin")
    for n, _ in outputs:
        if n in may_differ and may_differ[n] is None:
            continue
        if n in may_differ:
            condition = f"gold_{wires[may_differ[n]]}" if may_differ[n] in wires else may_differ[n]
            lines.append(f"    assert (gold_{wires[n]} == gate_{wires[n]} || !{condition});")
        else:
            lines.append(f"    assert (gold_{wires[n]} == gate_{wires[n]});")
    for invariant in invariants:
        text = re.sub(r"\{(gold|gate):([^}]+)\}", lambda m: f"{m.group(1)}_{wires[m.group(2)]}", invariant)
        lines.append(f"    assert ({text});")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run_sby(work, name, log):
    result = subprocess.run(["sby", "-f", f"{name}.sby"], cwd=work, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    (work / log).write_text(result.stdout)
    status_file = work / name / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    return status, result.stdout


def main():
    args = sys.argv[1:]
    if len(args) < 2:
        print(__doc__)
        return 2
    mutant, out = args[0], pathlib.Path(args[1]).resolve()
    engine = "abc pdr"
    timeout = 1800
    if "--engine" in args:
        engine = args[args.index("--engine") + 1]
    if "--timeout" in args:
        timeout = int(args[args.index("--timeout") + 1])
    registers = "--registers" in args
    idle_start = "--idle-start" in args
    bounded = "--bmc" in args
    if idle_start and not registers:
        print("--idle-start needs --registers")
        return 2
    depth = int(args[args.index("--depth") + 1]) if "--depth" in args else 2
    patches = sorted((HERE / "patches").glob(mutant + "_*.patch")) or sorted((HERE / "patches").glob(mutant + ".patch"))
    if len(patches) != 1:
        print(f"no single patch for {mutant}")
        return 2
    patch = patches[0]
    global RTL
    if "--rtl" in args:
        RTL = pathlib.Path(args[args.index("--rtl") + 1]).resolve()
    elif patch.stem.startswith("eco_"):
        RTL = ECO_RTL
    edges = patch.stem in EDGE_MODELLED
    cut = TAKES + ["bank_read_data"] + ([] if edges else SNAPSHOT)
    exposed = PINS + ([] if edges else REQUESTS)

    # a cut register is fed alike to both copies, so a mutant of its own logic would vanish
    changed = [line[1:] for line in patch.read_text().splitlines()
               if line[:1] in "+-" and not line.startswith(("+++", "---"))]
    if any(re.search(rf"\b{w}\b", line) for w in cut for line in changed):
        print(f"{patch.stem}: ERROR, the patch changes a register that the proof cuts")
        return 2

    work = out / patch.stem
    if work.exists():
        shutil.rmtree(work)
    (work / "gate" / "rtl").mkdir(parents=True)
    for f in FILES:
        shutil.copy(RTL / f, work / "gate" / "rtl" / f)
    subprocess.run(["patch", "-p1", "-s", "-d", str(work / "gate"), "-i", str(patch)], check=True)

    may_differ = MAY_DIFFER.get(patch.stem, {}) if registers else {}
    script = (prepare("gold", RTL, work, cut, exposed, registers, may_differ)
              + prepare("gate", work / "gate" / "rtl", work, cut, exposed, registers, may_differ))
    (work / "prepare.ys").write_text(script)
    result = subprocess.run(["yosys", "-q", "-l", str(work / "prepare.log"), str(work / "prepare.ys")],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"{patch.stem}: FAIL, the copies could not be prepared (see {work / 'prepare.log'})")
        return 1
    gold = json.loads((work / "gold.json").read_text())["modules"]["gold"]["ports"]
    gate = json.loads((work / "gate.json").read_text())["modules"]["gate"]["ports"]
    merged = sorted(n[:-2] for n in gate if n.endswith(".i") and n not in gold)
    own = {n: p for n, p in gate.items() if not (n.endswith(".i") and n[:-2] in merged)}
    if {n: (p["direction"], len(p["bits"])) for n, p in gold.items()} != {n: (p["direction"], len(p["bits"])) for n, p in own.items()}:
        print(f"{patch.stem}: FAIL, the two copies have different ports")
        return 1
    if not all(n in gold and len(gate[n + ".i"]["bits"]) == len(gold[n]["bits"]) for n in merged):
        print(f"{patch.stem}: FAIL, a shared register has no counterpart in the original")
        return 1
    if any(n in merged for n in may_differ):
        print(f"{patch.stem}: FAIL, a register that may differ is shared")
        return 1
    compared = sorted(n for n, p in gold.items() if p["direction"] == "output")
    if not set(RESULTS + exposed) <= set(compared) or (not registers and compared != sorted(RESULTS + exposed)):
        print(f"{patch.stem}: FAIL, compared outputs {compared}")
        return 1
    if not all(n in compared and (c in compared or c is None or (edges and c == "clk_core"))
               for n, c in may_differ.items()):
        print(f"{patch.stem}: FAIL, a register that may differ is not among the outputs")
        return 1
    eco = patch.stem.startswith("eco_")
    invariants = INVARIANTS.get(patch.stem, []) if registers else []
    (work / "proof_top.sv").write_text(wrapper(gold, edges, merged, may_differ, eco, idle_start, invariants))
    unreset = UNRESET.get(patch.stem, []) if registers else []
    if not all(n in may_differ for n in unreset):
        print(f"{patch.stem}: FAIL, a register without reset is shared")
        return 1
    free = "".join(f" {pattern(n).replace('ring_conc/w:', 'proof_top/w:u_gate.')} %ci1:+[Q]" for n in unreset)
    start = f"select -set free{free}{' %u' * (len(unreset) - 1)}\nsetundef -init -zero proof_top/* @free %d" \
        if unreset else "setundef -init -zero"

    (work / "proof.sby").write_text(f"""[options]
mode {"bmc" if bounded else "prove"}
multiclock {"on" if edges else "off"}
timeout {timeout}
{f"depth {depth}" if registers or bounded else ""}

[engines]
{engine}

[script]
read_rtlil gold.il
read_rtlil gate.il
read_verilog -sv -formal proof_top.sv
hierarchy -top proof_top
proc
flatten
setundef -undriven -zero
{start}

[files]
{work / 'gold.il'}
{work / 'gate.il'}
{work / 'proof_top.sv'}
""")
    status, _ = run_sby(work, "proof", "sby.log")
    if bounded:
        status = {"PASS": f"no difference within {depth} steps", "FAIL": "FAIL"}.get(status, status)
    shown = "build/eco/src/rtl" if RTL == ECO_RTL else RTL.relative_to(ROOT) if RTL.is_relative_to(ROOT) else RTL
    print(f"{patch.stem}: {status} ({engine}, multiclock {'on' if edges else 'off'}, {shown})")
    return 0 if status == "PASS" and not bounded else 1


if __name__ == "__main__":
    sys.exit(main())
