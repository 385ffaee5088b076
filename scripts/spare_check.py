#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_reader import component_box, read_def, read_lef, read_lef_list  # noqa: E402

LEVELS = {
    "ring_conc": {"clock_root": "clk_core", "keep_out": False, "partitions": ()},
    "vbc_hub": {"clock_root": "u_clock_gen.u_gate_core.u_cell/GCLK", "keep_out": True, "partitions": ("ring_conc",)},
}
KIT = "sg13g2_"
MIX = {"nand2_1": 2, "nor2_1": 2, "inv_1": 2, "a21oi_1": 1, "a22oi_1": 1, "o21ai_1": 1, "xor2_1": 1,
       "mux2_1": 1, "buf_4": 1, "antennanp": 2, "tielo": 4, "tiehi": 1}
REGISTER = "sdfrbp_1"
TIE_LOW = "tielo"
TIE_HIGH = "tiehi"
HIGH_INPUTS = {(REGISTER, "RESET_B")}
CLOCK_GATE = "sg13g2_slgcp_"
FLOP_MASTERS = ("sg13g2_df", "sg13g2_sdf")
CLOCK_CELLS = r"sg13g2_(buf|inv)_\d+$"

TIE_FANOUT = 8
DISTANCE_LIMIT = 150.0
SPAN_LIMIT = 40.0
HALO = 10.0
CLOCK_DEPTH = 64
SHOWN = 6

INSTANCE_NAME = re.compile(r"spare_(?P<level>[a-z0-9_]+?)_g(?P<group>\d{3,})_(?P<cell>[a-z0-9_]+)_(?P<index>\d+)")
NET_NAME = re.compile(r"spare_(?P<level>[a-z0-9_]+?)_g(?P<group>\d{3,})_(?:low_(?P<index>\d+)|high)")


class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0
        self.checks = 0

    def check(self, name, passed, detail):
        self.checks += 1
        self.say("%-13s %s  %s" % (name, "PASS" if passed else "FAIL", detail))
        if not passed:
            self.failures += 1

    def say(self, line):
        print(line)
        self.lines.append(line)

    def write(self, path):
        if path:
            with open(path, "w") as handle:
                handle.write("\n".join(self.lines) + "\n")


def listed(items):
    return "; ".join(items[:SHOWN]) + (" (%d in all)" % len(items) if len(items) > SHOWN else "")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def centre(box):
    return ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)


# The reader drops what it does not recognise, so the sections are counted again here and
# every statement must be accounted for before any check may pass.
def audit_def(path, design, keep_out):
    with open(path) as handle:
        text = handle.read()
    problems = []
    hard = []
    soft = []
    for name, parsed in (("COMPONENTS", len(design.components)), ("NETS", len(design.nets)), ("PINS", len(design.pins)),
                         ("BLOCKAGES", None)):
        head = re.search(r"^\s*%s\s+(\d+)\s*;" % name, text, re.M)
        end = re.search(r"^\s*END\s+%s\s*$" % name, text, re.M)
        if head is None or end is None or end.start() < head.end():
            if name != "BLOCKAGES" or keep_out:
                problems.append("no %s section" % name)
            continue
        statements = [statement.strip() for statement in text[head.end():end.start()].split(";") if statement.strip()]
        stray = [statement for statement in statements if not statement.startswith("-")]
        if stray:
            problems.append("%d unparsed statements in %s, the first %r" % (len(stray), name, stray[0][:60]))
        if int(head.group(1)) != len(statements):
            problems.append("%s declares %s entries but holds %d" % (name, head.group(1), len(statements)))
        if parsed is not None and parsed != len(statements):
            problems.append("%d of the %d %s entries read" % (parsed, len(statements), name))
        if name == "NETS":
            for statement in statements:
                connections = statement.split("+", 1)[0]
                if connections.count("(") != len(re.findall(r"\(\s*\S+\s+\S+\s*\)", connections)):
                    problems.append("unparsed connection in net %s" % statement[1:].split()[0])
                    break
        if name == "BLOCKAGES":
            for statement in statements:
                if not re.match(r"-\s*(PLACEMENT|LAYER)\b", statement):
                    problems.append("unknown blockage %r" % statement[:60])
                    continue
                if not statement[1:].split()[0] == "PLACEMENT":
                    continue
                rectangles = re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                if not rectangles or re.search(r"\bPOLYGON\b", statement):
                    problems.append("placement blockage without rectangles %r" % statement[:60])
                for rectangle in rectangles:
                    x0, y0, x1, y1 = (int(value) for value in rectangle)
                    box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                    (soft if re.search(r"\+\s*(SOFT|PARTIAL)\b", statement) else hard).append(box)
    return problems, hard, soft


def read_chain_file(path):
    with open(path) as handle:
        header = handle.readline().split()
        if "instance" not in header or "chain" not in header:
            raise ValueError("%s has no chain and instance columns" % path)
        rows = []
        for number, line in enumerate(handle, 2):
            words = line.split()
            if not words:
                continue
            if len(words) != len(header):
                raise ValueError("%s line %d holds %d columns, not %d" % (path, number, len(words), len(header)))
            rows.append(dict(zip(header, words)))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("def_file")
    parser.add_argument("--groups", type=int, required=True, help="expected number of spare groups")
    parser.add_argument("--lefs", help="LEF list, by default the .lefs file beside the DEF")
    parser.add_argument("--chains", help="scan chain list, by default scan_chains.txt beside the DEF")
    parser.add_argument("--clock-root", help="port, or instance/pin, at the root of the spare clock")
    parser.add_argument("--report")
    args = parser.parse_args()
    settings = LEVELS[args.level]
    folder = os.path.dirname(os.path.abspath(args.def_file))
    lefs = args.lefs or os.path.splitext(args.def_file)[0] + ".lefs"
    chains_file = args.chains or os.path.join(folder, "scan_chains.txt")
    report = Report()

    def stop(message):
        report.say("spare_check: %s" % message)
        report.say("SPARE CHECK FAIL: %s, %s" % (args.level, message))
        report.write(args.report)
        sys.exit(1)

    # reading
    try:
        design = read_def(args.def_file)
        macros = read_lef(read_lef_list(lefs))
        problems, hard_blockages, soft_blockages = audit_def(args.def_file, design, settings["keep_out"])
        chain_rows = read_chain_file(chains_file)
    except (OSError, ValueError, IndexError, KeyError, AttributeError, TypeError) as error:
        stop("cannot read the layout: %s" % error)
    if problems:
        stop("%s: %s" % (args.def_file, listed(problems)))
    unknown = sorted({component.master for component in design.components.values()} - set(macros))
    if unknown:
        stop("no LEF for %s" % ", ".join(unknown[:SHOWN]))
    dbu = design.dbu

    net_of = {}
    drivers = collections.defaultdict(list)
    for net, terms in design.nets.items():
        for owner, pin in terms:
            if owner == "PIN":
                if pin not in design.pins:
                    stop("net %s names port %s, which the PINS section lacks" % (net, pin))
                if design.pins[pin].direction == "INPUT":
                    drivers[net].append((owner, pin))
                continue
            component = design.components.get(owner)
            if component is None:
                stop("net %s names instance %s, which the COMPONENTS section lacks" % (net, owner))
            direction = macros[component.master].pins.get(pin)
            if direction is None:
                stop("net %s names pin %s of %s, which %s lacks" % (net, pin, owner, component.master))
            if (owner, pin) in net_of:
                stop("pin %s %s is on nets %s and %s" % (owner, pin, net_of[(owner, pin)], net))
            net_of[(owner, pin)] = net
            if direction[0] == "OUTPUT":
                drivers[net].append((owner, pin))

    def inputs_on(net):
        return [(owner, pin) for owner, pin in design.nets[net] if (owner, pin) not in drivers[net]]

    def signal_pins(master, direction):
        return sorted(pin for pin, (way, use) in macros[master].pins.items() if way == direction and use in ("SIGNAL", "CLOCK"))

    if design.name != args.level:
        report.check("design", False, "%s holds %s, not %s" % (args.def_file, design.name, args.level))

    # names
    spares = {}
    bad_names = []
    for name, component in design.components.items():
        if not name.startswith("spare"):
            continue
        match = INSTANCE_NAME.fullmatch(name)
        if match is None or match.group("level") != args.level:
            bad_names.append("instance %s breaks the naming rule" % name)
        elif KIT + match.group("cell") != component.master:
            bad_names.append("instance %s is a %s" % (name, component.master))
        else:
            spares[name] = match
    tie_nets = {}
    for name in design.nets:
        if not name.startswith("spare"):
            continue
        match = NET_NAME.fullmatch(name)
        if match is None or match.group("level") != args.level or \
                (match.group("index") is not None and int(match.group("index")) >= MIX[TIE_LOW]):
            bad_names.append("net %s breaks the naming rule" % name)
        else:
            tie_nets[name] = match
    report.check("names", not bad_names, listed(bad_names) if bad_names else
                 "%d instances and %d tie nets named spare_%s_gNNN_*" % (len(spares), len(tie_nets), args.level))

    # groups
    groups = collections.defaultdict(list)
    for name, match in spares.items():
        groups["g" + match.group("group")].append(name)
    expected = ["g%03d" % index for index in range(args.groups)]
    missing = [group for group in expected if group not in groups]
    extra = sorted(set(groups) - set(expected))
    report.check("groups", not missing and not extra,
                 "%d groups, %d expected" % (len(groups), args.groups)
                 + ("; missing %s" % listed(missing) if missing else "") + ("; unexpected %s" % listed(extra) if extra else ""))

    # contents
    wrong_mix = []
    with_register = set()
    for group, names in sorted(groups.items()):
        found = collections.defaultdict(set)
        for name in names:
            found[spares[name].group("cell")].add(int(spares[name].group("index")))
        wanted = dict(MIX)
        if REGISTER in found:
            wanted[REGISTER] = 1
            with_register.add(group)
        differences = ["%s %s instead of %s" % (cell, " ".join(str(index) for index in sorted(found.get(cell, ()))) or "none",
                                                 " ".join(str(index) for index in range(wanted.get(cell, 0))) or "none")
                       for cell in sorted(set(wanted) | set(found)) if found.get(cell, set()) != set(range(wanted.get(cell, 0)))]
        if differences:
            wrong_mix.append("%s holds %s" % (group, ", ".join(differences)))
    cells_per_group = sum(MIX.values())
    report.check("contents", not wrong_mix, listed(wrong_mix) if wrong_mix else
                 "%d cells a group, %d with a register" % (cells_per_group, cells_per_group + 1))

    # spans
    unplaced = sorted(name for name in spares if design.components[name].status not in ("PLACED", "FIXED"))
    boxes = {name: component_box(design.components[name], macros[design.components[name].master], dbu)
             for name in spares if name not in unplaced}
    centres = {}
    spans = {}
    for group, names in groups.items():
        placed = [boxes[name] for name in names if name in boxes]
        if not placed:
            continue
        outer = (min(box[0] for box in placed), min(box[1] for box in placed),
                 max(box[2] for box in placed), max(box[3] for box in placed))
        centres[group] = centre(outer)
        spans[group] = (outer[2] - outer[0] + outer[3] - outer[1]) / dbu
    wide = sorted(group for group, span in spans.items() if span > SPAN_LIMIT)
    widest = max(spans, key=spans.get) if spans else None
    span_problems = ["%d unplaced, such as %s" % (len(unplaced), unplaced[0])] if unplaced else []
    span_problems += ["%s spreads over %.1f um" % (group, spans[group]) for group in wide]
    report.check("span", not span_problems and widest is not None,
                 listed(span_problems) if span_problems else
                 "%.1f um of half perimeter at most (%s), limit %.0f um" % (spans[widest], widest, SPAN_LIMIT)
                 if widest else "no spare groups")

    # keep-out, macros and partitions
    blocked = sorted(name for name, box in boxes.items() if any(overlaps(box, blockage) for blockage in hard_blockages))
    in_soft = sum(1 for box in boxes.values() if any(overlaps(box, blockage) for blockage in soft_blockages))
    if settings["keep_out"] and not hard_blockages:
        report.check("keep-out", False, "no placement blockage in %s" % args.def_file)
    else:
        report.check("keep-out", not blocked, listed(["%s is inside a placement blockage" % name for name in blocked])
                     if blocked else "none inside the %d placement blockages, %d inside the %d soft ones"
                     % (len(hard_blockages), in_soft, len(soft_blockages)) if hard_blockages or soft_blockages
                     else "no placement blockages in the layout")

    blocks = [(name, component_box(component, macros[component.master], dbu), component.master)
              for name, component in design.components.items() if macros[component.master].cls == "BLOCK"]
    for label, partition in (("macro halos", False), ("partitions", True)):
        if partition and not settings["partitions"]:
            continue
        selected = [(name, box) for name, box, master in blocks if (master in settings["partitions"]) == partition]
        inside = ["%s is within %.0f um of %s" % (spare, HALO, block) for spare, box in sorted(boxes.items())
                  for block, block_box in selected if overlaps(box, grown(block_box, round(HALO * dbu)))]
        report.check(label, not inside and bool(selected), listed(inside) if inside else
                     "none within %.0f um of the %d %s" % (HALO, len(selected), "partitions" if partition else "macros")
                     if selected else "no %s found" % ("partitions" if partition else "macros"))

    # distance from the level's own cells
    logic = {name: component for name, component in design.components.items()
             if not name.startswith("spare") and macros[component.master].cls == "CORE"
             and signal_pins(component.master, "INPUT") + signal_pins(component.master, "OUTPUT")}
    loose = sorted(name for name, component in logic.items() if component.status not in ("PLACED", "FIXED"))
    points = list(centres.items())
    worst = (-1.0, None, None)
    for name, component in logic.items() if points and not loose else ():
        x, y = centre(component_box(component, macros[component.master], dbu))
        group, (cx, cy) = min(points, key=lambda item: abs(item[1][0] - x) + abs(item[1][1] - y))
        distance = (abs(cx - x) + abs(cy - y)) / dbu
        if distance > worst[0]:
            worst = (distance, name, group)
    if worst[1] is None or loose:
        report.check("distance", False, "%d cells unplaced, such as %s" % (len(loose), loose[0]) if loose
                     else "no spare groups" if logic else "no logic cells")
    else:
        report.check("distance", worst[0] <= DISTANCE_LIMIT,
                     "%.1f um from %s (%s) to the centre of %s, limit %.0f um, over %d cells"
                     % (worst[0], worst[1], logic[worst[1]].master, worst[2], DISTANCE_LIMIT, len(logic)))

    # ties
    tie_masters = {KIT + TIE_LOW: "low", KIT + TIE_HIGH: "high"}
    good_ties = {}
    tie_problems = []
    for net, match in sorted(tie_nets.items()):
        polarity = "low" if match.group("index") is not None else "high"
        source = drivers.get(net, [])
        owners = [owner for owner, _ in source]
        if len(source) == 1 and owners[0] in spares and spares[owners[0]].group("group") == match.group("group") \
                and tie_masters.get(design.components[owners[0]].master) == polarity:
            good_ties[net] = polarity
        else:
            tie_problems.append("%s is driven by %s" % (net, " and ".join(owners) or "nothing"))
    fanout = {net: len(inputs_on(net)) for net in tie_nets}
    over = sorted(net for net, count in fanout.items() if count > TIE_FANOUT)
    busiest = max(fanout, key=fanout.get) if fanout else None
    report.check("tie fanout", not over and busiest is not None,
                 listed(["%s drives %d inputs" % (net, fanout[net]) for net in over]) if over else
                 "%d inputs at most (%s), limit %d" % (fanout[busiest], busiest, TIE_FANOUT) if busiest else "no tie nets")

    # inputs
    registers = []
    input_problems = list(tie_problems)
    input_count = 0
    for name, match in sorted(spares.items()):
        master = design.components[name].master
        cell = match.group("cell")
        if master in tie_masters:
            continue
        if cell == REGISTER:
            registers.append(name)
        for pin in signal_pins(master, "INPUT"):
            if cell == REGISTER and pin == "CLK":
                continue
            input_count += 1
            net = net_of.get((name, pin))
            polarity = "high" if (cell, pin) in HIGH_INPUTS else "low"
            if net is None:
                input_problems.append("%s %s is floating" % (name, pin))
            elif net not in good_ties or tie_nets[net].group("group") != match.group("group"):
                input_problems.append("%s %s is on %s, not a tie of %s" % (name, pin, net, "g" + match.group("group")))
            elif good_ties[net] != polarity:
                input_problems.append("%s %s is tied %s, not %s" % (name, pin, good_ties[net], polarity))
    report.check("inputs", not input_problems, listed(input_problems) if input_problems else
                 "%d inputs on the ties of their own groups" % input_count)

    # outputs
    output_problems = []
    output_count = 0
    for name, match in sorted(spares.items()):
        master = design.components[name].master
        for pin in signal_pins(master, "OUTPUT"):
            net = net_of.get((name, pin))
            if master in tie_masters:
                if net is not None and net not in good_ties:
                    output_problems.append("%s %s drives %s" % (name, pin, net))
                continue
            output_count += 1
            if net is not None and len(design.nets[net]) > 1:
                output_problems.append("%s %s drives %s (%d pins)" % (name, pin, net, len(design.nets[net]) - 1))
    report.check("outputs", not output_problems, listed(output_problems) if output_problems else
                 "%d outputs unloaded" % output_count)

    # clock
    root = args.clock_root or settings["clock_root"]
    if "/" in root:
        root_net = net_of.get(tuple(root.rsplit("/", 1)))
    else:
        root_net = next((net for net, terms in design.nets.items() if ("PIN", root) in terms), None)
    own_registers = {name for name, component in design.components.items()
                     if not name.startswith("spare") and component.master.startswith(FLOP_MASTERS)}
    leaves = collections.defaultdict(list)
    depths = []
    clock_problems = [] if root_net else ["no net at the clock root %s" % root]
    for name in registers:
        net = net_of.get((name, "CLK"))
        if net is None:
            clock_problems.append("%s CLK is floating" % name)
            continue
        leaves[net].append(name)
        step = net
        for depth in range(CLOCK_DEPTH + 1):
            if step == root_net:
                depths.append(depth)
                break
            source = drivers.get(step, [])
            if len(source) != 1 or source[0][0] == "PIN":
                clock_problems.append("%s CLK comes from %s on %s" % (name, " and ".join("/".join(item) for item in source)
                                                                      or "nothing", step))
                break
            owner = source[0][0]
            master = design.components[owner].master
            if master.startswith(CLOCK_GATE):
                clock_problems.append("%s CLK is behind the gate %s" % (name, owner))
                break
            if not re.match(CLOCK_CELLS, master):
                clock_problems.append("%s CLK passes %s (%s)" % (name, owner, master))
                break
            step = net_of.get((owner, "A"))
        else:
            clock_problems.append("%s CLK is over %d cells from the root" % (name, CLOCK_DEPTH))
    shared = {net: sum(1 for owner, pin in inputs_on(net) if owner in own_registers and pin == "CLK") for net in leaves}
    lonely = sorted(net for net, count in shared.items() if count == 0)
    if lonely:
        clock_problems.insert(0, "%d of %d registers on leaf nets that clock none of the level's registers, %s" % (
            sum(len(leaves[net]) for net in lonely), len(registers),
            ", ".join("%s (%s)" % (net, " ".join("g" + spares[name].group("group") for name in leaves[net])) for net in lonely)))
    report.check("clock", not clock_problems and bool(registers), listed(clock_problems) if clock_problems else
                 "%d registers on %d leaf nets of %s, %d to %d cells from the root"
                 % (len(registers), len(leaves), root, min(depths), max(depths)) if registers else "no spare registers")

    # chains
    chained = [row["instance"] for row in chain_rows if row["instance"].startswith("spare")]
    report.check("chains", not chained, listed(["%s is on chain %s" % (row["instance"], row["chain"])
                                                for row in chain_rows if row["instance"].startswith("spare")])
                 if chained else "no spare on the %d chains of %s (%d entries)"
                 % (len({row["chain"] for row in chain_rows}), os.path.basename(chains_file), len(chain_rows)))

    # figures for the run record
    types = collections.Counter(design.components[name].master for name in spares)
    area = sum(macros[master].width * macros[master].height * count for master, count in types.items())
    report.say("")
    report.say("groups: %d, %d with a register" % (len(groups), len(with_register)))
    report.say("spare cells: %d, %.1f um2" % (len(spares), area))
    report.say("by type: %s" % ", ".join("%s %d" % (master[len(KIT):], count) for master, count in sorted(types.items())))
    if worst[1]:
        report.say("worst distance: %.1f um, at %s, to %s" % worst)
    if busiest:
        report.say("largest tie fanout: %d, on %s" % (fanout[busiest], busiest))
    if depths:
        report.say("clock depth: %d to %d cells from %s" % (min(depths), max(depths), root))
    report.say("leaf nets of the spare registers: %d" % len(leaves))
    for net, names in sorted(leaves.items()):
        report.say("  %s: %d spare, %d own registers" % (net, len(names), shared[net]))

    if report.failures:
        report.say("SPARE CHECK FAIL: %s, %d of %d checks failed" % (args.level, report.failures, report.checks))
        report.write(args.report)
        sys.exit(1)
    report.say("SPARE CHECK PASS: %s, %d checks" % (args.level, report.checks))
    report.write(args.report)


if __name__ == "__main__":
    main()
