#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1:3]
factor = float(sys.argv[3]) if len(sys.argv) > 3 else 150.0

with open(source) as handle:
    lines = handle.readlines()

names = {}
starts = []
for number, line in enumerate(lines):
    if line.startswith("*D_NET"):
        starts.append(number)
    elif not starts:
        match = re.match(r"^\*(\d+) (\S+)$", line.strip())
        if match:
            names["*" + match.group(1)] = match.group(2)
starts.append(len(lines))

chosen = None
for first, last in zip(starts, starts[1:]):
    fields = lines[first].split()
    name = names.get(fields[1], fields[1])
    if not re.match(r"clknet_leaf_\d+_clk_core$", name):
        continue
    clock_loads = sum(1 for line in lines[first:last] if re.match(r"^\*I \S+:CLK I ", line))
    if clock_loads >= 4:
        chosen = (name, first, last)
        break
if chosen is None:
    sys.exit("edit_spef: no clk_core leaf net with register loads in %s" % source)

name, first, last = chosen
fields = lines[first].split()
fields[2] = "%g" % (float(fields[2]) * factor)
lines[first] = " ".join(fields) + "\n"
section = None
edited = 0
for number in range(first + 1, last):
    fields = lines[number].split()
    if lines[number].startswith("*"):
        section = lines[number].split()[0]
        continue
    if section == "*CAP" and len(fields) >= 3:
        fields[-1] = "%g" % (float(fields[-1]) * factor)
        lines[number] = " ".join(fields) + "\n"
        edited += 1

with open(target, "w") as handle:
    handle.writelines(lines)
print("edit_spef: %d capacitances of %s multiplied by %g" % (edited, name, factor))
