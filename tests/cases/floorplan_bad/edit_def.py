#!/usr/bin/env python3
import re
import shutil
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
design = re.search(r"^\s*DESIGN\s+(\S+)", text, re.M).group(1)

if design == "ring_conc":
    banks = re.findall(r"^(\s*- \S+ RM_IHPSG13_1P_512x32\S* \+ \w+ \( (-?\d+) (-?\d+) \) )(\w+)", text, re.M)
    line, _, _, orient = min(banks, key=lambda bank: int(bank[2]))
    text = text.replace(line + orient, line + "N", 1)
elif design == "vbc_hub":
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    match = re.search(r"^(\s*- \S+ sg13g2_inv_1 \+ PLACED )\( -?\d+ -?\d+ \)", text, re.M)
    text = text[:match.start()] + match.group(1) + "( %d %d )" % (die[2] - 150000, die[1] + 150000) + text[match.end():]
else:
    sys.exit("edit_def: no edit for %s" % design)

with open(target, "w") as handle:
    handle.write(text)
shutil.copy(source[:-len(".def")] + ".lefs", target[:-len(".def")] + ".lefs")
