#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_reader import component_box, read_chains, read_def, read_lef, read_lef_list  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = {"Cont": "Metal1", "Via1": "Metal2", "Via2": "Metal3", "Via3": "Metal4", "Via4": "Metal5",
        "TopVia1": "TopMetal1", "TopVia2": "TopMetal2"}

TARGETS = {
    "ring_conc": {
        "utilization": (0.53, 0.02),
        "top_layer": "TopMetal1",
        "sides": [
            (["cw_*", "ccw_*"], "west"),
            (["clk_*"], "east-middle"),
            (["tb_*", "cmd_*", "res_*", "cfg_*", "stat_*", "rst_*"], "east"),
            (["scan_*"], "south"),
        ],
        "banks": ("RM_IHPSG13_1P_512x32*", "R0", "MX"),
    },
    "vbc_hub": {
        "keepout": 300.0,
        "top_layer": "TopMetal2",
        "sides": [
            (["ring*"], "west"),
            (["vc_*"], "east"),
            (["axi_*", "clk_*", "rst_*"], "north"),
            (["scan_*"], "south-west-of-keepout"),
        ],
        "synchronizers": 1,
    },
}
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
CHAIN_COUNT = 4
MIDDLE_TOLERANCE = 20.0
CHAIN_SPREAD = 2
SHIFT_ENABLE_FANOUT = 16
LATCH_MASTERS = "sg13g2_dl*"
FLOP_MASTERS = ("sg13g2_df", "sg13g2_sdf")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print("%-12s %s  %s" % (name, "ok  " if passed else "FAIL", detail))
        if not passed:
            self.failures += 1


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def layer_of(name):
    return CUTS.get(name, name)


def core_box(design):
    height = min(abs(a[2] - b[2]) for a in design.rows for b in design.rows if a[2] != b[2])
    x0 = min(row[1] for row in design.rows)
    y0 = min(row[2] for row in design.rows)
    x1 = max(row[1] + row[3] * row[5] for row in design.rows)
    y1 = max(row[2] for row in design.rows) + height
    return (x0, y0, x1, y1)


def utilization(design, macros):
    core = core_box(design)
    area = sum(macros[component.master].width * macros[component.master].height
               for component in design.components.values())
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / design.dbu ** 2
    return area / core_area


def side_of(pin, die, dbu):
    x0, y0, x1, y1 = pin.box
    distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    side = min(distances, key=distances.get)
    return side if distances[side] <= dbu else "inside"


def check_pins(report, design, targets):
    die = design.die
    dbu = design.dbu
    wrong = []
    unruled = []
    for pin in design.pins.values():
        if pin.special:
            continue
        rule = next((side for patterns, side in targets["sides"]
                     if any(fnmatch.fnmatchcase(pin.name, pattern) for pattern in patterns)), None)
        if rule is None:
            unruled.append(pin.name)
            continue
        side = side_of(pin, die, dbu)
        middle_y = (pin.box[1] + pin.box[3]) / 2.0
        middle_x = (pin.box[0] + pin.box[2]) / 2.0
        if rule == "east-middle":
            offset = abs(middle_y - (die[1] + die[3]) / 2.0) / dbu
            if side != "east" or offset > MIDDLE_TOLERANCE:
                wrong.append("%s on %s, %.1f um from mid-height" % (pin.name, side, offset))
        elif rule == "south-west-of-keepout":
            limit = die[2] - targets["keepout"] * dbu
            if side != "south" or pin.box[2] > limit:
                wrong.append("%s on %s at x = %.1f um" % (pin.name, side, middle_x / dbu))
        elif side != rule:
            wrong.append("%s on %s, not %s" % (pin.name, side, rule))
    report.check("pins", not wrong and not unruled,
                 "%d ports on their edges" % (len(design.pins) - len(wrong) - len(unruled))
                 if not wrong and not unruled else
                 "; ".join(wrong[:6] + ["%s has no edge rule" % name for name in unruled[:6]])
                 + (" (%d in all)" % (len(wrong) + len(unruled)) if len(wrong) + len(unruled) > 6 else ""))


def check_banks(report, design, targets):
    pattern, north_orient, south_orient = targets["banks"]
    banks = sorted((component for component in design.components.values()
                    if fnmatch.fnmatchcase(component.master, pattern)), key=lambda component: component.y)
    if len(banks) != 2:
        report.check("macros", False, "expected two history banks, found %d" % len(banks))
        return
    south, north = banks
    middle = (design.die[1] + design.die[3]) / 2.0
    problems = []
    for bank, side, wanted, placed in ((north, "north", north_orient, north.y >= middle),
                                       (south, "south", south_orient, south.y <= middle)):
        orient = ORIENTATIONS.get(bank.orient, bank.orient)
        if orient != wanted or not placed:
            problems.append("%s bank %s is %s at y = %.1f um, not %s in the %s half"
                            % (side, bank.name, orient, bank.y / design.dbu, wanted, side))
    report.check("macros", not problems, "; ".join(problems) or "north bank %s, south bank %s" % (north_orient, south_orient))


def check_keepout(report, design, macros, targets):
    size = round(targets["keepout"] * design.dbu)
    region = (design.die[2] - size, design.die[1], design.die[2], design.die[1] + size)
    inside = []
    for component in design.components.values():
        if component.status and component.status != "UNPLACED":
            if overlaps(component_box(component, macros[component.master], design.dbu), region):
                inside.append("cell %s" % component.name)
    for pin in design.pins.values():
        if overlaps(pin.box, region):
            inside.append("pin %s" % pin.name)
    for net, layer, box in design.special_shapes + design.wires:
        if layer.startswith("via:"):
            if region[0] < box[0] < region[2] and region[1] < box[1] < region[3]:
                inside.append("via of %s" % net)
        elif overlaps(box, region):
            inside.append("%s of %s" % (layer, net))
    report.check("keep-out", not inside, "inside the %.0f um corner: %s%s" % (targets["keepout"], ", ".join(inside[:6]),
                 " and %d more" % (len(inside) - 6) if len(inside) > 6 else "")
                 if inside else "nothing inside the %.0f um corner" % targets["keepout"])

    placement = any(kind == "placement" and covers(box, region) for kind, _, box in design.blockages)
    blocked = {layer_of(layer) for kind, layer, box in design.blockages if kind == "routing" and covers(box, region)}
    missing = [layer for layer in LAYERS if layer not in blocked]
    report.check("blockages", placement and not missing,
                 "placement and every routing layer blocked" if placement and not missing else
                 "not blocked: %s" % ", ".join((["placement"] if not placement else []) + missing))


def check_layers(report, design, level, targets):
    allowed = LAYERS[:LAYERS.index(targets["top_layer"]) + 1]
    used = set()
    for _, layer, _ in design.special_shapes + design.wires:
        if not layer.startswith("via:"):
            used.add(layer_of(layer))
    used |= {pin.layer for pin in design.pins.values() if pin.layer}
    extra = sorted(layer for layer in used if layer not in allowed)

    settings = os.path.join(ROOT, "flow", level + ".tcl")
    with open(settings) as handle:
        text = handle.read()
    for variable in ("signal_top", "pin_layer"):
        match = re.search(r"^\s*set\s+%s\s+(\S+)" % variable, text, re.M)
        if match is None or match.group(1) not in allowed:
            extra.append("%s = %s in flow/%s.tcl" % (variable, match.group(1) if match else "unset", level))
    report.check("layers", not extra, "beyond %s: %s" % (targets["top_layer"], ", ".join(extra)) if extra
                 else "%s used, %s at most" % (", ".join(sorted(used, key=LAYERS.index)), targets["top_layer"]))


def synchronizer_first_stages(names):
    stages = set()
    for name in names:
        match = re.match(r"^(.*)\.stage\$", name.replace("\\", ""))
        if match and any(other.replace("\\", "").startswith(match.group(1) + ".q$") for other in names):
            stages.add(name)
    return stages


def is_spare(name):
    # spare registers stay off the chains and the shift enable, and the spare check covers them
    return name.startswith("spare_")


def check_chains(report, design, chains, targets):
    flops = {name for name, component in design.components.items()
             if component.master.startswith(FLOP_MASTERS) and not is_spare(name)}
    spares = sum(1 for name, component in design.components.items()
                 if component.master.startswith(FLOP_MASTERS) and is_spare(name))
    plain = sorted(name for name in flops if not design.components[name].master.startswith("sg13g2_sdf"))
    first_stages = synchronizer_first_stages(flops)
    problems = []

    if len(chains) != CHAIN_COUNT:
        problems.append("%d chains, not %d" % (len(chains), CHAIN_COUNT))
    lengths = {}
    chained = []
    for chain, rows in sorted(chains.items()):
        flop_rows = [row for row in rows if not fnmatch.fnmatchcase(row[3], LATCH_MASTERS)]
        lengths[chain] = len(flop_rows)
        chained += [row[1] for row in flop_rows]
        for previous, current in zip(rows, rows[1:]):
            if fnmatch.fnmatchcase(current[3], LATCH_MASTERS) or fnmatch.fnmatchcase(previous[3], LATCH_MASTERS):
                continue
            if previous[2] != current[2]:
                problems.append("chain %d goes from %s to %s at %s without a lockup latch" % (chain, previous[2], current[2], current[1]))
        for index, row in enumerate(rows):
            if fnmatch.fnmatchcase(row[3], LATCH_MASTERS):
                before = rows[index - 1] if index > 0 else None
                after = rows[index + 1] if index + 1 < len(rows) else None
                if before is None or after is None or before[2] == after[2] or row[2] != before[2]:
                    problems.append("lockup latch %s of chain %d joins no clock change" % (row[1], chain))
            if row[1] not in design.components:
                problems.append("chain %d holds %s, which the layout lacks" % (chain, row[1]))
        if flop_rows and flop_rows[-1][1] in first_stages:
            problems.append("chain %d ends on synchronizer stage %s" % (chain, flop_rows[-1][1]))
    if lengths and max(lengths.values()) - min(lengths.values()) > CHAIN_SPREAD:
        problems.append("chain lengths %d to %d" % (min(lengths.values()), max(lengths.values())))
    if plain:
        problems.append("%d flops without scan, such as %s" % (len(plain), plain[0]))
    missing = flops - set(chained)
    if missing:
        problems.append("%d scan flops in no chain, such as %s" % (len(missing), sorted(missing)[0]))
    if len(chained) != len(set(chained)):
        problems.append("%d flops in two places" % (len(chained) - len(set(chained))))
    if len(first_stages) < targets.get("synchronizers", 0):
        problems.append("%d synchronizers found, at least %d expected" % (len(first_stages), targets["synchronizers"]))

    domains = {chain: sorted({row[2] for row in rows}) for chain, rows in chains.items()}
    summary = ", ".join("%d: %d (%s)" % (chain, lengths[chain], "+".join(domains[chain])) for chain in sorted(lengths))
    if first_stages:
        summary += ", %d synchronizers inside chains" % len(first_stages)
    if spares:
        summary += ", %d spare registers left out" % spares
    report.check("chains", not problems, "; ".join(problems[:6]) if problems else summary)


def check_shift_enable(report, design, macros):
    drivers = {}
    nets_of = {}
    for net, terms in design.nets.items():
        for owner, pin in terms:
            nets_of[(owner, pin)] = net
            if owner == "PIN":
                if design.pins.get(pin) and design.pins[pin].direction == "INPUT":
                    drivers[net] = ("PIN", pin)
            elif macros[design.components[owner].master].pins.get(pin, ("",))[0] == "OUTPUT":
                drivers[net] = (owner, pin)
    problems = []
    depths = set()
    tree = set()
    for name, component in design.components.items():
        if not component.master.startswith("sg13g2_sdf") or is_spare(name):
            continue
        net = nets_of.get((name, "SCE"))
        depth = 0
        inverters = 0
        while True:
            driver = drivers.get(net)
            if driver is None:
                problems.append("SCE of %s is undriven" % name)
                break
            tree.add(net)
            owner, pin = driver
            if owner == "PIN":
                if pin != "scan_en":
                    problems.append("SCE of %s comes from port %s" % (name, pin))
                elif inverters % 2:
                    problems.append("SCE of %s comes through an odd number of inverters" % name)
                break
            # timing repair may turn a buffer into a pair of inverters
            master = design.components[owner].master
            if not re.match(r"sg13g2_(buf|inv)_", master) or depth > 32:
                problems.append("SCE of %s comes through %s (%s)" % (name, owner, master))
                break
            if master.startswith("sg13g2_inv_"):
                inverters += 1
            depth += 1
            net = nets_of.get((owner, "A"))
        depths.add(depth)
    fanout = {net: len(design.nets[net]) - 1 for net in tree}
    widest = max(fanout, key=fanout.get) if fanout else None
    if widest and fanout[widest] > SHIFT_ENABLE_FANOUT:
        problems.append("net %s drives %d pins" % (widest, fanout[widest]))
    if 0 in depths:
        problems.append("scan_en reaches flops with no buffer between")
    report.check("scan enable", not problems, "; ".join(sorted(set(problems))[:6]) if problems else
                 "buffer tree %d to %d levels deep, at most %d loads a net" % (min(depths), max(depths), fanout[widest]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file")
    parser.add_argument("--floorplan")
    parser.add_argument("--chains")
    args = parser.parse_args()
    folder = os.path.dirname(os.path.abspath(args.def_file))
    targets = TARGETS[args.level]
    report = Report()

    design = read_def(args.def_file)
    macros = read_lef(read_lef_list(os.path.splitext(args.def_file)[0] + ".lefs"))
    unknown = sorted({component.master for component in design.components.values()} - set(macros))
    if unknown:
        sys.exit("check_floorplan: no LEF for %s" % ", ".join(unknown))
    if design.name != args.level:
        report.check("design", False, "%s holds %s, not %s" % (args.def_file, design.name, args.level))

    if "utilization" in targets:
        floorplan_file = args.floorplan or os.path.join(folder, "floorplan.def")
        floorplan = read_def(floorplan_file)
        target, tolerance = targets["utilization"]
        value = utilization(floorplan, macros)
        report.check("utilization", abs(value - target) <= tolerance,
                     "%.1f%% at the start of placement, target %.0f%% +/- %.0f" % (100 * value, 100 * target, 100 * tolerance))

    check_pins(report, design, targets)
    if "banks" in targets:
        check_banks(report, design, targets)
    if "keepout" in targets:
        check_keepout(report, design, macros, targets)
    check_layers(report, design, args.level, targets)
    check_chains(report, design, read_chains(args.chains or os.path.join(folder, "scan_chains.txt")), targets)
    check_shift_enable(report, design, macros)

    if report.failures:
        print("FLOORPLAN CHECK FAIL: %s, %d checks failed" % (args.level, report.failures))
        sys.exit(1)
    print("FLOORPLAN CHECK PASS: %s" % args.level)


if __name__ == "__main__":
    main()
