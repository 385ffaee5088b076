import argparse
import re
import sys


def totals(path):
    # total capacitance in pF and resistance in ohms over every net of a SPEF file
    scale = {"C": None, "R": None}
    capacitance = resistance = 0.0
    section = None
    units = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale["C"] = float(value) * units[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                scale["R"] = float(value) * units[unit.upper()]
            elif line.startswith("*D_NET"):
                capacitance += float(line.split()[2])
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*"):
                section = None
            elif section == "res":
                words = line.split()
                if len(words) == 4:
                    resistance += float(words[3])
    if None in scale.values() or capacitance <= 0 or resistance <= 0:
        sys.exit(f"rc_corners: FAIL, {path} has no units or no nets")
    return capacitance * scale["C"], resistance * scale["R"]


def scaled_copy(source, target, c_factor, r_factor):
    done = set()
    with open(source) as inside, open(target, "w") as outside:
        for line in inside:
            match = re.match(r"\*(C|R)_UNIT\s+(\S+)\s+(\S+)", line)
            if match and match.group(1) not in done:
                kind, value, unit = match.groups()
                factor = c_factor if kind == "C" else r_factor
                line = f"*{kind}_UNIT {float(value) * factor:.6g} {unit}\n"
                done.add(kind)
            outside.write(line)
    if done != {"C", "R"}:
        sys.exit(f"rc_corners: FAIL, {source} has no C_UNIT or R_UNIT line")


parser = argparse.ArgumentParser()
parser.add_argument("--nominal", required=True, help="extraction with the flow platform's rules")
parser.add_argument("--kit", nargs=3, required=True, metavar=("NOM", "MAX", "MIN"),
                    help="extractions of the same layout with the kit's nominal, maximum and minimum rules")
parser.add_argument("--slow", required=True)
parser.add_argument("--fast", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

nominal_c, nominal_r = totals(args.kit[0])
lines = ["corner\trc\tcapacitance_factor\tresistance_factor\n"]
for corner, path, target in (("slow", args.kit[1], args.slow), ("fast", args.kit[2], args.fast)):
    capacitance, resistance = totals(path)
    c_factor, r_factor = capacitance / nominal_c, resistance / nominal_r
    rc = "max" if corner == "slow" else "min"
    if (rc == "max") != (c_factor > 1):
        sys.exit(f"rc_corners: FAIL, the kit's {rc} rules give a capacitance factor of {c_factor:.4f}")
    scaled_copy(args.nominal, target, c_factor, r_factor)
    lines.append(f"{corner}\t{rc}\t{c_factor:.4f}\t{r_factor:.4f}\n")
    print(f"rc_corners: {corner} ({rc} RC) capacitance x{c_factor:.4f}, resistance x{r_factor:.4f}")
with open(args.report, "w") as handle:
    handle.writelines(lines)
