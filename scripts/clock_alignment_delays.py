#!/usr/bin/env python3
import argparse
import collections
import os
import re
import shlex
import subprocess
import sys
import time

from clock_alignment import KIT, MIN_ROOT_CYCLES, MISALIGNED, NOT_CHECKED, SYNC_EDGES
from clock_report import Failure, Session

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = ("slow", "fast")
GAP_LIMIT = 0.6

# Simulated insertion must agree with the clock report's, so that a delay file that
# was read only in part cannot pass as aligned.
AGREEMENT = 0.05

# domains as the clock report groups its sinks
DOMAINS = [("clk_core", "vbc_hub"), ("clk_core", "ring_conc"), ("clk_half", "vbc_hub"),
           ("clk_ring", "vbc_hub"), ("clk_ring", "ring_conc")]
DOMAIN_NAMES = {"vbc_hub": "top", "ring_conc": "partitions"}

# root edges from one rising edge to the next
DIVISION = {"clk_core": 1, "clk_half": 2, "clk_ring": 4}

# clk_core groups that each divided domain exchanges data with, as the flat crossing report lists them
TIMED_AGAINST = {
    ("clk_half", "vbc_hub"): [("clk_core", "vbc_hub")],
    ("clk_ring", "vbc_hub"): [("clk_core", "vbc_hub")],
    ("clk_ring", "ring_conc"): [("clk_core", "ring_conc"), ("clk_core", "vbc_hub")],
}

BENCH_WORDS = ("EDGE", "UNKNOWN", "RELEASE", "END")

# timing check violations
# Their times are listed in the bench's precision of 1 fs. Any violation fails the run with
# its own code.
VIOLATED = 4
CHECK_COLUMNS = ("instance", "cell", "check", "t_ref", "t_event", "limit")
CHECK_UNIT = 1e-6
BENCH_SCOPE = "clock_alignment_delays_tb.dut."

GATES = {"core": ("u_clock_gen.u_gate_core.u_cell", "clk_core"),
         "half": ("u_clock_gen.u_gate_half.u_cell", "clk_half"),
         "ring": ("u_clock_gen.u_gate_ring.u_cell", "clk_ring")}


def give_up(message):
    print("clock alignment with delays: " + message)
    sys.exit(NOT_CHECKED)


def need_file(path):
    if not os.path.isfile(path):
        give_up("missing %s" % path)
    return path


def late_derate(sdc):
    with open(need_file(sdc)) as handle:
        text = handle.read()
    values = set(re.findall(r"^\s*set_timing_derate\s+-late\s+-(?:cell|net)_delay\s+([0-9.]+)\s*$", text, re.M))
    if len(values) != 1:
        give_up("no single late derate for cells and nets in %s" % sdc)
    return float(values.pop())


def sdf_name(instance):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", instance)


def delay_gate(text, instance, extra):
    """Add extra ns to every output delay of one cell."""
    def raise_triple(match):
        return "(%s)" % ":".join("%.4f" % (float(value) + extra) if value else "" for value in match.group(1).split(":"))

    lines = text.split("\n")
    starts = [number for number, line in enumerate(lines) if line.strip() == "(INSTANCE %s)" % sdf_name(instance)]
    if len(starts) != 1:
        give_up("%d cells %s in the delay file, not one" % (len(starts), instance))
    changed = 0
    for number in range(starts[0] + 1, len(lines)):
        line = lines[number].strip()
        if line.startswith("(CELL") or line.startswith("(TIMINGCHECK"):
            break
        if line.startswith("(IOPATH"):
            lines[number] = re.sub(r"\(([-0-9.:]*)\)", raise_triple, lines[number])
            changed += 1
    if changed == 0:
        give_up("no delay of %s in the delay file" % instance)
    print("clock alignment with delays: %d output delays of %s raised by %.3f ns" % (changed, instance, extra))
    return "\n".join(lines)


def identifier(part):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", part):
        return part
    if "\\" in part or " " in part:
        give_up("cannot name %s in Verilog" % part)
    return "\\%s " % part


def verilog_pin(name):
    parts = name.split("/")
    if len(parts) < 2:
        give_up("sink %s names no pin" % name)
    return "dut." + ".".join(identifier(part) for part in parts[:-1]) + "." + parts[-1]


def check_instance(texts, name):
    parts = name.split("/")
    text = texts["ring_conc"] if len(parts) == 3 else texts["vbc_hub"]
    # a legal simple name may still be written escaped
    names = {re.escape(identifier(parts[-2])), re.escape("\\%s " % parts[-2])}
    pattern = r"^\s*\w+\s+(?:%s)\s*\((.*?)\);" % "|".join(sorted(names))
    match = re.search(pattern, text, re.M | re.S)
    if not match or not re.search(r"\.%s\s*\(" % re.escape(parts[-1]), match.group(1)):
        give_up("sink %s is not in the netlists" % name)


def gates_to_open(texts):
    """Clock gates outside clock_gen, as Verilog names under the design."""
    pattern = re.compile(r"^\s*sg13g2_s?lgcp_\d+\s+(\\\S+|[\w$]+)\s*\(", re.M)
    partitions = re.findall(r"^\s*ring_conc\s+(\w+)\s*\(", texts["vbc_hub"], re.M)
    if len(partitions) != 4:
        give_up("%d ring_conc instances in the top netlist, not 4" % len(partitions))
    names = []
    for level, prefixes in (("vbc_hub", [""]), ("ring_conc", [name + "/" for name in partitions])):
        for instance in pattern.findall(texts[level]):
            instance = instance.lstrip("\\")
            if not instance.startswith("u_clock_gen."):
                names += [prefix + instance for prefix in prefixes]
    return names


def pick_sinks(session):
    """The earliest and latest sink of each domain, by late arrival, as the clock report picks them."""
    groups = {}
    for name, (level, instance, clocks, late, early) in session.sinks.items():
        for clock in clocks:
            groups.setdefault((clock, level), []).append((late, name))
    picked = []
    for domain in DOMAINS:
        if domain not in groups:
            give_up("the clock report has no %s sinks at %s" % domain)
        arrivals = groups[domain]
        ends = [("earliest", min(arrivals)), ("latest", max(arrivals))]
        if ends[0][1] == ends[1][1]:
            ends = [("only", ends[0][1])]
        for role, (late, name) in ends:
            if len(session.sinks[name][2]) != 1:
                give_up("sink %s takes several clocks: %s" % (name, ",".join(session.sinks[name][2])))
            picked.append({"domain": domain, "role": role, "name": name, "late": late,
                           "insertion": None, "edges": 0, "gap": None})
    return picked


def write_delays(args, corner, folder, netlists):
    spef = {level: need_file(os.path.abspath(args.spef.format(level=level, corner=corner)))
            for level in ("vbc_hub", "ring_conc")}
    output = os.path.join(folder, "vbc_hub_%s.sdf" % corner)
    environment = dict(os.environ, LEVEL="vbc_hub", MODE="func", CORNER=corner, OUTPUT=output,
                       SDF_OPTIONS=args.sdf_options, TOP_NETLIST=netlists["vbc_hub"], TOP_SPEF=spef["vbc_hub"],
                       PARTITION_NETLIST=netlists["ring_conc"], PARTITION_SPEF=spef["ring_conc"])
    command = shlex.split(args.timer) + [os.path.join(ROOT, "tests", "clock", "write_sdf.tcl")]
    if os.path.exists(output):
        os.remove(output)
    run = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, env=environment)
    with open(os.path.join(folder, "sdf.log"), "w") as log:
        log.write(" ".join(command) + "\n" + run.stdout + run.stderr)
    done = "clock_alignment_sdf: vbc_hub func %s, wrote %s" % (corner, output)
    if run.returncode != 0 or done not in run.stdout or not os.path.isfile(output):
        print((run.stdout + run.stderr)[-2000:])
        give_up("the timing session for the %s delays ended with exit code %d" % (corner, run.returncode))
    return output, spef


def check_stale(report, inputs):
    for path in inputs:
        if os.path.getmtime(path) > os.path.getmtime(report):
            give_up("%s is older than %s, so it may name other sinks and arrivals (rerun the clock report)"
                    % (os.path.relpath(report, ROOT), os.path.relpath(path, ROOT)))


def file_list(folder, netlists):
    masters = set()
    for path in netlists.values():
        with open(path) as handle:
            masters |= set(re.findall(r"\b(RM_IHPSG13_\w+)\s", handle.read()))
    files = [os.path.join(KIT, "sg13g2_stdcell", "verilog", name) for name in ("sg13g2_udp.v", "sg13g2_stdcell.v")]
    if masters:
        files.append(os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    files += [os.path.join(KIT, "sg13g2_sram", "verilog", master + ".v") for master in sorted(masters)]
    files += [netlists["ring_conc"], netlists["vbc_hub"],
              os.path.join(ROOT, "tests", "clock", "clock_alignment_delays_tb.sv")]
    for path in files:
        need_file(path)
    path = os.path.join(folder, "files.f")
    with open(path, "w") as handle:
        handle.write("+incdir+%s\n" % folder)
        handle.write("+incdir+%s\n" % os.path.join(ROOT, "tests", "common"))
        handle.write("\n".join(files) + "\n")
    return path


def simulate(args, corner, folder, sdf, files, checks):
    if os.path.exists(checks):
        os.remove(checks)
    command = [word.replace("{sdf}", sdf).replace("{checks}", checks) for word in shlex.split(args.simulator)]
    command += ["-f", files, "--top", "clock_alignment_delays_tb", "--seed", str(args.seed)]
    start = time.time()
    run = subprocess.run(command, capture_output=True, text=True, cwd=folder)
    seconds = time.time() - start
    output = run.stdout + run.stderr
    with open(os.path.join(folder, "run.log"), "w") as log:
        log.write(" ".join(command) + "\n" + output)
    if run.returncode != 0:
        print(output[-3000:])
        give_up("the %s simulation ended with exit code %d" % (corner, run.returncode))
    return output, seconds


def parse_log(output, count):
    log = {"release": None, "end": None, "pin": [], "edges": [[] for _ in range(count)], "unknown": []}
    for line in output.splitlines():
        fields = line.split()
        if not fields or fields[0] not in BENCH_WORDS:
            continue
        try:
            if fields[0] in ("RELEASE", "END") and len(fields) == 2:
                log[fields[0].lower()] = float(fields[1])
                continue
            if len(fields) != 3:
                raise ValueError
            moment = float(fields[2])
            if fields[0] == "UNKNOWN":
                log["unknown"].append((fields[1], moment))
            elif fields[1] == "pin":
                log["pin"].append(moment)
            else:
                log["edges"][int(fields[1])].append(moment)
        except (ValueError, IndexError):
            give_up("unparsed line in the simulation log: %s" % line)
    if log["release"] is None or log["end"] is None:
        give_up("the simulation log has no reset release or no end")
    return log


def read_checks(path):
    """Violations of the cells' timing checks, times in ns."""
    if not os.path.isfile(path):
        give_up("the simulator wrote no list of timing check violations to %s" % path)
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = lines[0].split("\t") if lines else []
    if any(column not in header for column in CHECK_COLUMNS):
        give_up("%s lacks one of the columns %s" % (path, " ".join(CHECK_COLUMNS)))
    rows = []
    for line in lines[1:]:
        fields = dict(zip(header, line.split("\t")))
        try:
            instance = fields["instance"]
            if instance.startswith(BENCH_SCOPE):
                instance = instance[len(BENCH_SCOPE):]
            rows.append({"instance": instance, "cell": fields["cell"], "check": fields["check"].lstrip("$"),
                         "reference": int(fields["t_ref"]) * CHECK_UNIT, "event": int(fields["t_event"]) * CHECK_UNIT,
                         "limit": int(fields["limit"]) * CHECK_UNIT})
        except (KeyError, ValueError):
            give_up("unparsed row in %s: %s" % (path, line))
    return rows


def classify(rows, log):
    """Number each violation by the root edge it is checked at."""
    # The bench's edge log starts from X, so the pin's first rising edge is not logged and a
    # check ahead of the first logged edge belongs to the first root edge.
    pins = sorted(log["pin"])
    if not pins or pins[0] > log["release"]:
        give_up("no root edge logged ahead of the release")
    for row in rows:
        row["edge"] = 1 + sum(1 for moment in pins if moment <= row["reference"])


def report_checks(corner, rows, log):
    """Print the violations at the first root edge as one group, and return every violation as a problem."""
    if not rows:
        print("corner %s: timing checks: no violation" % corner)
        return []
    releasing = 1 + sum(1 for moment in log["pin"] if moment < log["release"])
    first = [row for row in rows if row["edge"] == 1]
    if first:
        kinds = collections.Counter((row["check"], row["cell"]) for row in first)
        units = collections.Counter(row["instance"].split(".")[0] for row in first)
        print("corner %s: timing checks at the first root edge: %d violations on %d instances (%s), reference "
              "%.4f to %.4f ns, data %.4f to %.4f ns, release after root edge %d"
              % (corner, len(first), len({row["instance"] for row in first}),
                 ", ".join("%d %s %s" % (count, *kind) for kind, count in sorted(kinds.items())),
                 min(row["reference"] for row in first), max(row["reference"] for row in first),
                 min(row["event"] for row in first), max(row["event"] for row in first), releasing))
        print("corner %s: timing checks at the first root edge by unit: %s"
              % (corner, ", ".join("%s %d" % item for item in units.most_common())))
    return ["%s %s of %s at %.4f ns, root edge %d (release after edge %d), data at %.4f ns, limit %.4f ns"
            % (row["check"], row["cell"], row["instance"], row["reference"], row["edge"], releasing, row["event"],
               row["limit"]) for row in rows]


def check(log, sinks):
    """Return the misalignments and the root cycles judged, and fill in each sink's insertion and worst gap."""
    errors = []
    for name, moment in log["unknown"][:5]:
        label = "pin" if name == "pin" else sinks[int(name)]["name"]
        errors.append("%s unknown at %.4f ns" % (label, moment))
    pins = [moment for moment in log["pin"] if log["release"] < moment < log["end"]]
    windows = []
    for number, moment in enumerate(pins):
        closing = pins[number + 1] if number + 1 < len(pins) else log["end"]
        windows.append((number - SYNC_EDGES, moment, closing))
    running = [window for window in windows if window[0] >= 0]
    if len(running) < MIN_ROOT_CYCLES:
        errors.append("only %d root cycles after the release, %d needed" % (len(running), MIN_ROOT_CYCLES))
    if not running:
        return errors, 0

    # each sink's edges by root cycle
    seen = []
    for number, sink in enumerate(sinks):
        clock = sink["domain"][0]
        by_cycle = {}
        for index, opening, closing in running:
            inside = [moment - opening for moment in log["edges"][number] if opening <= moment < closing]
            expected = index % DIVISION[clock] == 0
            if len(inside) > 1:
                errors.append("%s rises %d times in root cycle %d" % (sink["name"], len(inside), index))
            elif expected and not inside:
                errors.append("%s does not rise in root cycle %d" % (sink["name"], index))
            elif inside and not expected:
                errors.append("%s rises out of turn in root cycle %d" % (sink["name"], index))
            if inside:
                by_cycle[index] = inside[0]
        seen.append(by_cycle)
        sink["insertion"] = (min(by_cycle.values()), max(by_cycle.values())) if by_cycle else None
        sink["edges"] = len(by_cycle)

    # gaps to the clk_core sinks at the same root edge
    for number, sink in enumerate(sinks):
        if sink["domain"] not in TIMED_AGAINST:
            continue
        worst = None
        for other, partner in enumerate(sinks):
            if partner["domain"] not in TIMED_AGAINST[sink["domain"]]:
                continue
            for index, moment in seen[number].items():
                if index in seen[other]:
                    gap = round(moment - seen[other][index], 4)
                    if worst is None or abs(gap) > abs(worst[0]):
                        worst = (gap, index, partner["name"])
        sink["gap"] = worst
        if worst is None:
            errors.append("%s has no clk_core edge to be compared with" % sink["name"])
        elif abs(worst[0]) > GAP_LIMIT:
            errors.append("%s is %+.4f ns from %s in root cycle %d, limit %.1f"
                          % (sink["name"], worst[0], worst[2], worst[1], GAP_LIMIT))
    return errors, len(running)


def agreement(sinks):
    problems = []
    for sink in sinks:
        for value in sink["insertion"] or ():
            if abs(value - sink["expected"]) > AGREEMENT:
                problems.append("%s rises %.4f ns after the pin, where %.4f ns is expected"
                                % (sink["name"], value, sink["expected"]))
                break
    return problems


def domain_label(domain):
    return "%s %s" % (domain[0], DOMAIN_NAMES[domain[1]])


def table(corner, sinks, running):
    print("corner %s: rising edges at the sinks' clock pins in ns after the clk_core pin's edge, "
          "root cycles 0 to %d after the synchronous release" % (corner, running - 1))
    print("%-22s %-8s %-58s %5s %9s %9s %9s %8s %9s" % (
        "domain", "sink", "pin", "edges", "simulated", "report", "expected", "diff", "worst gap"))
    for sink in sinks:
        insertion = sink["insertion"]
        simulated, difference = "none", ""
        if insertion is not None:
            simulated = "%.4f" % insertion[1]
            if insertion[1] - insertion[0] > 0.00005:
                simulated = "%.4f..%.4f" % insertion
            difference = "%+.4f" % (insertion[1] - sink["expected"])
        gap = "" if sink.get("gap") is None else "%+.4f" % sink["gap"][0]
        print("%-22s %-8s %-58s %5d %9s %9.4f %9.4f %8s %9s" % (
            domain_label(sink["domain"]), sink["role"], sink["name"], sink["edges"], simulated,
            sink["late"], sink["expected"], difference, gap))
    for domain in TIMED_AGAINST:
        gaps = [sink["gap"] for sink in sinks if sink["domain"] == domain and sink.get("gap")]
        if gaps:
            gap, index, partner = max(gaps, key=lambda item: abs(item[0]))
            print("corner %s: worst gap %s %+.4f ns in root cycle %d against %s (limit %.1f)"
                  % (corner, domain_label(domain), gap, index, partner, GAP_LIMIT))


def run_corner(args, corner, netlists, texts, opened, derate, shifted):
    folder = os.path.join(args.work, corner)
    os.makedirs(folder, exist_ok=True)
    report = need_file(os.path.abspath(args.clock_report.format(corner=corner)))

    # delays from the routed design and its parasitics
    start = time.time()
    sdf, spef = write_delays(args, corner, folder, netlists)
    check_stale(report, list(netlists.values()) + list(spef.values()))
    for gate, extra in shifted.items():
        with open(sdf) as handle:
            text = handle.read()
        sdf = "%s_%s.sdf" % (os.path.splitext(sdf)[0], gate)
        with open(sdf, "w") as handle:
            handle.write(delay_gate(text, GATES[gate][0], extra))
    sdf_seconds = time.time() - start

    # sinks named by the clock report
    try:
        session = Session(report, "vbc_hub", "func", corner)
    except Failure as failure:
        give_up(str(failure))
    sinks = pick_sinks(session)
    del session
    with open(os.path.join(folder, "clock_period.svh"), "w") as handle:
        handle.write("localparam real CORE_PERIOD = %s;\n" % repr(args.period))
    with open(os.path.join(folder, "clock_sinks.svh"), "w") as handle:
        handle.write("localparam int SINKS = %d;\nwire [SINKS-1:0] sink;\n" % len(sinks))
        for number, sink in enumerate(sinks):
            check_instance(texts, sink["name"])
            handle.write("assign sink[%d] = %s;\n" % (number, verilog_pin(sink["name"])))
        for gate in opened:
            handle.write("initial force %s = 1'b1;\n" % verilog_pin(gate + "/GATE"))

    # The delay file holds no derate, so the report's late arrival is divided by the
    # late derate of the constraints.
    moved = {GATES[gate][1]: extra for gate, extra in shifted.items()}
    for sink in sinks:
        sink["expected"] = sink["late"] / derate + moved.get(sink["domain"][0], 0.0)

    checks = os.path.join(folder, "timing_checks.txt")
    output, sim_seconds = simulate(args, corner, folder, sdf, file_list(folder, netlists), checks)
    log = parse_log(output, len(sinks))
    found, running = check(log, sinks)
    violations = None
    if "{checks}" in args.simulator:
        rows = read_checks(checks)
        classify(rows, log)
        violations = report_checks(corner, rows, log)
    else:
        print("corner %s: timing check violations not listed, as the simulator command names no {checks}" % corner)

    table(corner, sinks, running)
    print("corner %s: expected is the clock report's late arrival divided by the late derate %.2f%s"
          % (corner, derate, "".join(", plus %.3f ns on %s" % (extra, clock) for clock, extra in moved.items())))
    notes = [line for line in output.splitlines() if line.strip() and line.split()[0] not in BENCH_WORDS]
    for line in notes[:10]:
        print("corner %s: simulator: %s" % (corner, line[:800]))
    print("corner %s: delay file %.0f s, simulation %.0f s, in %s"
          % (corner, sdf_seconds, sim_seconds, os.path.relpath(folder, ROOT)))
    disagreements = agreement(sinks)
    if disagreements:
        for problem in disagreements:
            print("disagrees at %s: %s" % (corner, problem))
        give_up("the simulated insertion at %s is more than %.2f ns from the clock report's" % (corner, AGREEMENT))
    return found, violations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build", "vbc_hub", "final.v"), help="top netlist")
    parser.add_argument("--partition", default=os.path.join(ROOT, "build", "ring_conc", "final.v"),
                        help="partition netlist")
    parser.add_argument("--spef", default=os.path.join(ROOT, "build", "measure", "{level}", "{corner}.spef"),
                        help="parasitics of each level and corner, with {level} and {corner}")
    parser.add_argument("--clock-report", default=os.path.join(ROOT, "build", "measure", "clock_report",
                                                               "vbc_hub_func_{corner}.tsv"),
                        help="flat clock report session of each corner, with {corner}")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "vbc_hub.func.sdc"))
    parser.add_argument("--corner", action="append", choices=CORNERS)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timer", required=True, help="timing session command, given the script last")
    parser.add_argument("--sdf-options", default="", help="more options of the timer's SDF writer")
    parser.add_argument("--simulator", required=True, help="simulator command, with {sdf} where it reads the delay "
                        "file and {checks} where it writes its timing check violations, if it can")
    parser.add_argument("--delay-gate", metavar="GATE=NS", help="raise the output delay of one clock gate "
                        "(core, half or ring) in a copy of the delay file")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--period", type=float, default=8.333, help="clk_core period in ns")
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    corners = args.corner or list(CORNERS)
    if "{sdf}" not in args.simulator:
        give_up("the simulator command does not name the delay file as {sdf}")

    shifted = {}
    if args.delay_gate:
        gate, _, extra = args.delay_gate.partition("=")
        if gate not in GATES or not re.fullmatch(r"-?[0-9]+(\.[0-9]*)?", extra):
            give_up("unparsed --delay-gate %s" % args.delay_gate)
        shifted[gate] = float(extra)

    netlists = {"vbc_hub": need_file(os.path.abspath(args.netlist)),
                "ring_conc": need_file(os.path.abspath(args.partition))}
    texts = {}
    for level, path in netlists.items():
        with open(path) as handle:
            texts[level] = handle.read()
    derate = late_derate(args.sdc)
    print("clock alignment with delays: top %s, partition %s, corners %s"
          % (os.path.relpath(netlists["vbc_hub"], ROOT), os.path.relpath(netlists["ring_conc"], ROOT),
             " ".join(corners)))

    # The partition's snapshot gate opens only at a strobe, which the idle ports never
    # give, so the enable of every gate outside clock_gen is forced high and its sinks
    # see every root edge.
    opened = gates_to_open(texts)
    print("clock alignment with delays: enable forced high at %s" % (", ".join(opened) or "no clock gate"))

    results = {corner: run_corner(args, corner, netlists, texts, opened, derate, shifted) for corner in corners}
    errors = {corner: found for corner, (found, _) in results.items()}
    violations = {corner: problems for corner, (_, problems) in results.items()}
    for corner, found in errors.items():
        for error in found[:20]:
            print("misaligned at %s: %s" % (corner, error))
        if found:
            print("CLOCK ALIGNMENT WITH DELAYS FAIL at %s: %d misalignments" % (corner, len(found)))
    for corner, problems in violations.items():
        for problem in (problems or [])[:20]:
            print("violated at %s: %s" % (corner, problem))
        if problems:
            print("CLOCK ALIGNMENT WITH DELAYS FAIL at %s: %d timing check violations after the first root edge"
                  % (corner, len(problems)))
    if any(errors.values()):
        sys.exit(MISALIGNED)
    if any(violations.values()):
        sys.exit(VIOLATED)
    judged = [corner for corner, problems in violations.items() if problems is not None]
    print("CLOCK ALIGNMENT WITH DELAYS PASS at %s: every divided-clock sink within %.1f ns of the clk_core sinks "
          "it is timed against, every edge in turn%s" % (" and ".join(corners), GAP_LIMIT,
          ", no timing check violation after the first root edge at %s" % " and ".join(judged) if judged else ""))


if __name__ == "__main__":
    main()
