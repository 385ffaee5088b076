#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
GATES = {"clk_core": "u_gate_core", "clk_half": "u_gate_half", "clk_ring": "u_gate_ring"}
MIN_ROOT_CYCLES = 64

# A misalignment exits with its own code, so that a damaged input is told apart from a
# run that could not be checked (2) or a crash of this script (1).
MISALIGNED = 3
NOT_CHECKED = 2

# the synchronizer holds the logic in reset for two more root edges after rst_n rises
SYNC_EDGES = 2


def give_up(message):
    print("clock alignment: " + message)
    sys.exit(NOT_CHECKED)


def default_netlist(level):
    for stage in ("final", "synth"):
        path = os.path.join(ROOT, "build", level, stage + ".v")
        if os.path.exists(path):
            return path
    return os.path.join(ROOT, "build", level, "synth.v")


def find_cell(text, instance):
    escaped = re.escape("\\u_clock_gen.%s.u_cell" % instance)
    match = re.search(r"^\s*(sg13g2_\w+)\s+" + escaped + r"\s*\((.*?)\);", text, re.S | re.M)
    if not match:
        give_up("no cell u_clock_gen.%s.u_cell in the netlist" % instance)
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(2)))
    return match, pins


def reference(net):
    # escaped names keep their trailing space
    return "dut.%s " % net if net.startswith("\\") else "dut.%s" % net


def corrupt_ring_enable(text):
    """Feed the ring gate from bit 0 of the enable counter instead of its count-zero decode."""
    match, pins = find_cell(text, "u_gate_ring")
    counter_bit = "\\u_clock_gen.count[0] "
    if counter_bit.strip() not in text:
        give_up("no net u_clock_gen.count[0] to corrupt with")
    body = re.sub(r"\.GATE\s*\(\s*[^()]*?\s*\)", lambda _: ".GATE(%s)" % counter_bit, match.group(0))
    print("clock alignment: ring gate enable %s replaced by u_clock_gen.count[0]" % pins["GATE"])
    return text[:match.start()] + body + text[match.end():]


def parse_log(lines):
    release = None
    edges = {name: [] for name in ["root"] + list(GATES)}
    unknown = []
    for line in lines:
        fields = line.split()
        if len(fields) == 2 and fields[0] == "RELEASE":
            release = float(fields[1])
        elif len(fields) == 3 and fields[0] == "EDGE" and fields[1] in edges:
            edges[fields[1]].append(float(fields[2]))
        elif len(fields) == 3 and fields[0] == "UNKNOWN":
            unknown.append((fields[1], float(fields[2])))
    return release, edges, unknown


def check(release, edges, unknown):
    """Return the table rows and a list of misalignments."""
    errors = ["%s unknown at %.3f ns" % item for item in unknown[:5]]
    if release is None:
        return [], errors + ["no reset release in the log"]
    roots = [t for t in edges["root"] if t > release]
    after = {name: set(t for t in edges[name] if t > release) for name in GATES}
    rows = []
    for n, time in enumerate(roots, start=1):
        index = n - 1 - SYNC_EDGES
        expected = {
            "clk_core": True,
            "clk_half": index < 0 or index % 2 == 0,
            "clk_ring": index < 0 or index % 4 == 0,
        }
        seen = {name: time in after[name] for name in GATES}
        rows.append((n, index, time, seen))
        for name in GATES:
            if seen[name] != expected[name]:
                errors.append("root edge %d (%.3f ns): %s %s" % (
                    n, time, name, "rises out of turn" if seen[name] else "does not rise"))
    stray = {name: sorted(after[name] - set(roots)) for name in GATES}
    for name, times in stray.items():
        if times:
            errors.append("%s rises at %.3f ns with no root edge in that time step" % (name, times[0]))
    running = len(roots) - SYNC_EDGES
    if running < MIN_ROOT_CYCLES:
        errors.append("only %d root cycles after the release, %d needed" % (running, MIN_ROOT_CYCLES))
    return rows, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=default_netlist("vbc_hub"), help="top netlist")
    parser.add_argument("--partition", default=default_netlist("ring_conc"), help="partition netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--corrupt", choices=["ring-enable"], help="simulate a damaged copy of the top netlist")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--period", type=float, default=8.333, help="clk_core period in ns")
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)

    # copies, so that a netlist rewritten during the run cannot be read half-way
    netlists = []
    for path in (args.netlist, args.partition):
        if not os.path.exists(path):
            give_up("missing %s" % path)
        copy = os.path.join(args.work, os.path.basename(os.path.dirname(os.path.abspath(path))) + "_" + os.path.basename(path))
        shutil.copyfile(path, copy)
        netlists.append(copy)
    print("clock alignment: top %s, partition %s" % (os.path.relpath(args.netlist, ROOT), os.path.relpath(args.partition, ROOT)))

    with open(netlists[0]) as handle:
        text = handle.read()
    if args.corrupt:
        text = corrupt_ring_enable(text)
        with open(netlists[0], "w") as handle:
            handle.write(text)

    _, mux = find_cell(text, "u_root_mux")
    nets = {"ROOT_NET": mux["X"]}
    for name, instance in GATES.items():
        _, pins = find_cell(text, instance)
        nets[name.replace("clk_", "").upper() + "_NET"] = pins["GCLK"]
    with open(os.path.join(args.work, "clock_period.svh"), "w") as handle:
        handle.write("localparam real CORE_PERIOD = %s;\n" % repr(args.period))
    with open(os.path.join(args.work, "clock_nets.svh"), "w") as handle:
        for macro, net in sorted(nets.items()):
            handle.write("`define %s %s\n" % (macro, reference(net)))

    masters = set()
    for path in netlists:
        with open(path) as handle:
            masters |= set(re.findall(r"\b(RM_IHPSG13_\w+)\s", handle.read()))
    files = [os.path.join(KIT, "sg13g2_stdcell", "verilog", name) for name in ("sg13g2_udp.v", "sg13g2_stdcell.v")]
    if masters:
        files.append(os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    files += [os.path.join(KIT, "sg13g2_sram", "verilog", master + ".v") for master in sorted(masters)]
    files += netlists + [os.path.join(ROOT, "tests", "clock", "clock_alignment_tb.sv")]
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        give_up("missing %s" % ", ".join(missing))
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("+incdir+%s\n" % args.work)
        handle.write("+incdir+%s\n" % os.path.join(ROOT, "tests", "common"))
        handle.write("\n".join(files) + "\n")

    command = shlex.split(args.simulator) + ["-f", file_list, "--top", "clock_alignment_tb", "--seed", str(args.seed)]
    run = subprocess.run(command, capture_output=True, text=True, cwd=args.work)
    output = run.stdout + run.stderr
    with open(os.path.join(args.work, "run.log"), "w") as log:
        log.write(" ".join(command) + "\n" + output)
    if run.returncode != 0:
        print(output[-3000:])
        give_up("the simulation ended with exit code %d" % run.returncode)

    release, edges, unknown = parse_log(output.splitlines())
    rows, errors = check(release, edges, unknown)

    print("%5s %6s %11s  %-8s %-8s %-8s" % ("edge", "cycle", "time (ns)", "clk_core", "clk_half", "clk_ring"))
    for n, index, time, seen in rows[:SYNC_EDGES + 9]:
        marks = ["rise" if seen[name] else "-" for name in GATES]
        print("%5d %6s %11.3f  %-8s %-8s %-8s" % (n, index if index >= 0 else "reset", time, *marks))
    running = max(0, len(rows) - SYNC_EDGES)
    if errors:
        for error in errors[:20]:
            print("misaligned: " + error)
        print("CLOCK ALIGNMENT FAIL: %d misalignments in %d root cycles after the release" % (len(errors), running))
        sys.exit(MISALIGNED)
    print("CLOCK ALIGNMENT PASS: %d root cycles, clk_half on every second and clk_ring on every fourth root edge "
          "from the first running edge, in the root edge's time step" % running)


if __name__ == "__main__":
    main()
