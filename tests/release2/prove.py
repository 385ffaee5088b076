#!/usr/bin/env python3
"""Prove a changed release 2.0 top unit equal to release 1.2's at its ports.

usage: prove.py PROOF OUTDIR --gold DIR --gate DIR [--patch FILE] [--engine ENGINE]
                [--depth N] [--timeout SECONDS] [--bmc] [--readout] [--threads N]
                [--only TASK,...]
       prove.py clocks OUTDIR --gold DIR

PROOF is cmd_dist or rec_buffer, and clocks proves clock_gen's gated clocks alone. --gold
and --gate name the RTL folders of release 1.2 and release 2.0. --patch damages a copy of the
gate's RTL first. --bmc searches from reset to the depth instead of proving, and --readout
fixes the inputs of the rec_buffer proof to one record and its readout. The rec_buffer proof
runs as four tasks, one for each map, and --only picks some of them. --threads runs that many
tasks at once. The script prints one line with the status that sby gives (PASS, FAIL,
UNKNOWN, TIMEOUT or ERROR), the method, the depth and the time. It exits 0 on PASS, 1 on FAIL
and 2 otherwise.
"""
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent

# ports added to each copy, from the internal wires that the invariants read
CMD_DIST_WIRES = {
    "in_valid": "in_valid",
    "in_ring": "in_ring",
    "in_command": "in_command",
    "queue_count": "queue_count",
    **{f"entry{n}": f"g_queue[{n}].entry" for n in range(4)},
}
CMD_DIST_ARRIVAL = {
    "arrival_valid": "arrival_valid",
    "arrival_ring": "arrival_ring",
    "arrival_command": "arrival_command",
}

# the maps, which are registers in release 1.2 and wires over the words in release 2.0
RECORD_WIRES = {
    "map_even": "u_rec_buffer.map_even",
    "map_odd": "u_rec_buffer.map_odd",
}

PROOFS = {
    "cmd_dist": {
        "top": "cmd_dist",
        "files": ["cmd_dist.sv"],
        "harness": "cmd_dist_proof.sv",
        "wires": {"gold": CMD_DIST_WIRES, "gate": {**CMD_DIST_WIRES, **CMD_DIST_ARRIVAL}},
        "depth": 2,
    },
    "rec_buffer": {
        "top": "record_pair",
        "files": ["rec_buffer.sv", "vc_port.sv", "sram_256x32.sv"],
        "local_files": ["record_pair.sv"],
        "harness": "record_proof.sv",
        "wires": {"gold": RECORD_WIRES, "gate": RECORD_WIRES},
        "registers": True,
        "keep": ["u_rec_buffer.g_map*"],
        "unequal": ["map_even", "map_odd", "u_rec_buffer.taken_even", "u_rec_buffer.taken_odd"],
        "macros": True,
        "tasks": {"even0": (0, 0), "odd0": (0, 1), "even1": (1, 0), "odd1": (1, 1)},
        "depth": 1,
    },
}


def prepare(name, proof, rtl, out):
    top = proof["top"]
    files = " ".join([str(rtl / f) for f in proof["files"]] + [str(HERE / f) for f in proof.get("local_files", [])])
    exposed = proof["wires"][name]
    select = " ".join("w:" + w.replace("[", "\\[").replace("]", "\\]") for w in exposed.values())
    renames = "\n".join(f"rename {w} {port}" for port, w in exposed.items() if port != w)
    # the macros are cut out, and each copy's read data become inputs fed alike
    macros = """delete t:RM_IHPSG13_1P_256x32_c2_bm_bist
expose -input w:u_rec_buffer.u_rec*.read_data""" if proof.get("macros") else ""
    # Every register becomes an output too, named after its wire. The gate's logic reads the
    # gold's value of each register that both copies have, in place of its own.
    keep = " ".join(f"w:{w}" for w in proof.get("keep", []))
    kept = "".join(f" {w} %d" for w in keep.split())
    cut = f"expose -cut @registers{kept}" if name == "gate" else "expose @registers"
    named = "".join(f" {w} %d" for w in select.split())
    registers = f"""select -set registers t:$aldff t:$aldffe %u %co:+[Q] w:* %i w:$* %d{named}
{cut}
{f"expose {keep}" if name == "gate" and keep else ""}
tee -q -o {out / (name + '_registers.txt')} select -list @registers""" if proof.get("registers") else ""
    return f"""
design -reset
read_slang --top {top} {files} {HERE / 'cells.sv'}
hierarchy -top {top}
proc
flatten
opt_clean

# registers must be reset flip-flops of clk_core or clk_half
select -assert-none t:$*ff* t:$*latch* t:$mem* %u %u t:$aldff %d
select -set half w:clk_half %co:+[CLK] t:$aldff %i
select -assert-none t:$aldff @half %d w:clk_core %co:+[CLK] %d
techmap -map {HERE / 'enable_map.v'} @half

{macros}
{registers}
expose {select}
cd {top}
{renames}
cd ..
opt_clean
rename {top} {name}
write_rtlil {out / (name + '.il')}
write_json {out / (name + '.json')}
"""


def signal(port):
    return re.sub(r"\W+", "_", port.removeprefix("u_")) if "." in port else port


def escaped(port):
    return "\\" + port + " " if "." in port else port


def copies(proof, out):
    """Both copies with every output wired out, and each output that both have compared."""
    ports = {name: json.loads((out / (name + ".json")).read_text())["modules"][name]["ports"]
             for name in ("gold", "gate")}
    lines = []
    for name in ("gold", "gate"):
        for port, info in ports[name].items():
            if info["direction"] == "output":
                lines.append(f"  wire [{len(info['bits']) - 1}:0] {name}_{signal(port)};")
    for name in ("gold", "gate"):
        connections = []
        for port, info in ports[name].items():
            if port.endswith(".i"):
                wire = f"gold_{signal(port[:-2])}"
            elif info["direction"] == "input":
                wire = signal(port)
            else:
                wire = f"{name}_{signal(port)}"
            connections.append(f"    .{escaped(port)}({wire})")
        lines.append(f"  {name} u_{name} (\n" + ",\n".join(connections) + "\n  );")
    shared = [port for port, info in ports["gold"].items() if info["direction"] == "output"
              and port in ports["gate"] and port not in proof.get("unequal", [])]
    lines.append("  always @* begin")
    lines += [f"    assert (gold_{signal(port)} == gate_{signal(port)});" for port in shared]
    lines.append("  end")
    (out / "copies.vh").write_text("\n".join(lines) + "\n")


def clocks(rtl, out, edges=False):
    """clock_gen, whose counter the unit proofs run on every step as one clk_core cycle."""
    files = " ".join(str(rtl / f) for f in ("clock_gen.sv", "clock_gate.sv", "clock_mux.sv"))
    return f"""
design -reset
read_slang --top clock_gen {files} {HERE / 'cells.sv'}
hierarchy -top clock_gen
proc
flatten
opt_clean
{"" if edges else "expose -input w:clk_core_out"}
rename clock_gen clocks
write_rtlil {out / 'clocks.il'}
"""


def prove_clocks(rtl, out):
    """clock_gen's gated clocks edge by edge, against the enables that the unit proofs use."""
    (out / "prepare.ys").write_text(clocks(rtl, out, edges=True))
    result = subprocess.run(["yosys", "-q", "-l", str(out / "prepare.log"), str(out / "prepare.ys")],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"clocks: ERROR, clock_gen could not be prepared (see {out / 'prepare.log'})")
        return 2
    depth = 8
    (out / "proof.sby").write_text(f"""[options]
mode prove
multiclock on
depth {depth}

[engines]
smtbmc yices

[script]
read_rtlil clocks.il
read_verilog -sv -formal clock_proof.sv
hierarchy -top clock_proof
proc
flatten
setundef -undriven -anyseq

[files]
{out / 'clocks.il'}
{HERE / 'clock_proof.sv'}
""")
    start = time.monotonic()
    run = subprocess.run(["sby", "-f", "proof.sby"], cwd=out, stdout=subprocess.PIPE,
                         stderr=subprocess.STDOUT, text=True)
    seconds = time.monotonic() - start
    (out / "sby.log").write_text(run.stdout)
    status_file = out / "proof" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    print(f"clocks: {status} (k-induction, {depth} steps of one clk_core edge each, smtbmc yices, "
          f"{seconds:.0f} s on 1 thread)")
    return {"PASS": 0, "FAIL": 1}.get(status, 2)


def main():
    args = sys.argv[1:]
    if len(args) >= 2 and args[0] == "clocks" and "--gold" in args:
        out = pathlib.Path(args[1]).resolve()
        if out.exists():
            shutil.rmtree(out)
        out.mkdir(parents=True)
        return prove_clocks(pathlib.Path(args[args.index("--gold") + 1]).resolve(), out)
    if len(args) < 2 or args[0] not in PROOFS or "--gold" not in args or "--gate" not in args:
        print(__doc__)
        return 2
    name, out = args[0], pathlib.Path(args[1]).resolve()
    proof = PROOFS[name]
    gold = pathlib.Path(args[args.index("--gold") + 1]).resolve()
    gate = pathlib.Path(args[args.index("--gate") + 1]).resolve()
    patch = pathlib.Path(args[args.index("--patch") + 1]).resolve() if "--patch" in args else None
    engine = args[args.index("--engine") + 1] if "--engine" in args else "smtbmc yices"
    depth = int(args[args.index("--depth") + 1]) if "--depth" in args else proof["depth"]
    timeout = int(args[args.index("--timeout") + 1]) if "--timeout" in args else 3600
    bounded = "--bmc" in args
    readout = "--readout" in args
    threads = int(args[args.index("--threads") + 1]) if "--threads" in args else 1
    only = args[args.index("--only") + 1].split(",") if "--only" in args else []
    label = name + (f" ({patch.stem})" if patch else "")

    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # a damaged unit is a patched copy of the gate's sources
    if patch:
        damaged = out / "damaged"
        damaged.mkdir()
        for f in proof["files"]:
            shutil.copy(gate / f, damaged / f)
        subprocess.run(["patch", "-s", "-p1", "-d", str(damaged), "-i", str(patch)], check=True)
        gate = damaged

    script = prepare("gold", proof, gold, out) + prepare("gate", proof, gate, out) + clocks(gold, out)
    (out / "prepare.ys").write_text(script)
    result = subprocess.run(["yosys", "-q", "-l", str(out / "prepare.log"), str(out / "prepare.ys")],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"{label}: ERROR, the copies could not be prepared (see {out / 'prepare.log'})")
        return 1

    if proof.get("registers"):
        copies(proof, out)

    # The clk_half registers are moved to clk_core, because a net that clocks a register is
    # held low in the proof and clk_half is now their enable.
    for copy in ("gold", "gate"):
        model = out / (copy + ".il")
        model.write_text(model.read_text().replace("connect \\CLK \\clk_half\n", "connect \\CLK \\clk_core\n"))

    steps = f"{depth} step{'s' if depth != 1 else ''}"
    method = f"bmc, {steps}" if bounded else f"k-induction, {steps}"
    method += ", fixed readout" if readout else ""
    top = proof["harness"][:-3]

    # a proof with tasks runs once for each, with the task's parameters on the harness
    tasks = proof.get("tasks", {})
    if only:
        tasks = {name: tasks[name] for name in only}
    task_lines = "[tasks]\n" + "\n".join(tasks) + "\n\n" if tasks else ""
    hierarchy = "\n".join(f"{name}: hierarchy -top {top} -chparam BUFFER {buffer} -chparam ODD {odd}"
                           for name, (buffer, odd) in tasks.items()) or f"hierarchy -top {top}"
    (out / "proof.sby").write_text(f"""{task_lines}[options]
mode {"bmc" if bounded else "prove"}
depth {depth}
timeout {timeout}

[engines]
{engine}

[script]
read_rtlil gold.il
read_rtlil gate.il
read_rtlil clocks.il
read_verilog -sv -formal -I. {"-DREADOUT " if readout else ""}{proof['harness']}
{hierarchy}
select -assert-none gold/w:clk_half %co:+[CLK] gold/t:* %i
select -assert-none gate/w:clk_half %co:+[CLK] gate/t:* %i
proc
flatten
setundef -undriven -anyseq

[files]
{out / 'gold.il'}
{out / 'gate.il'}
{out / 'clocks.il'}
{HERE / proof['harness']}
{out / 'copies.vh' if proof.get('registers') else ''}
""")
    start = time.monotonic()
    run = subprocess.run(["sby", "-j", str(threads), "-f", "proof.sby"], cwd=out, stdout=subprocess.PIPE,
                         stderr=subprocess.STDOUT, text=True)
    seconds = time.monotonic() - start
    (out / "sby.log").write_text(run.stdout)

    statuses = {}
    for task in tasks or [None]:
        status_file = out / (f"proof_{task}" if task else "proof") / "status"
        statuses[task] = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    order = ["FAIL", "ERROR", "TIMEOUT", "UNKNOWN", "PASS"]
    status = min(statuses.values(), key=order.index)
    detail = ""
    if tasks:
        detail += ", " + " ".join(f"{task} {result}" for task, result in statuses.items())
    if status == "FAIL":
        steps = [line for line in run.stdout.splitlines() if "failed assertion" in line and "step" in line]
        detail += f", {steps[0].split('summary: ')[-1].strip()}" if steps else ""
    print(f"{label}: {status} ({method}, {engine}, {seconds:.0f} s on {threads} thread{'s' if threads > 1 else ''}{detail})")
    return {"PASS": 0, "FAIL": 1}.get(status, 2)


if __name__ == "__main__":
    sys.exit(main())
