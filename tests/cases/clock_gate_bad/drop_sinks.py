#!/usr/bin/env python3
import re
import sys

source, target, pattern = sys.argv[1:4]
chosen = re.compile(pattern)

dropped = set()
kept = []
counts = {"sink": 0, "pair": 0, "crossing": 0}
with open(source) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        if kind == "sink" and chosen.search(fields[1]):
            dropped.add(fields[1])
            continue
        if kind in ("pair", "crossing") and (fields[1] in dropped or fields[2] in dropped):
            continue
        if kind == "end":
            line = "\t".join(["end"] + [str(counts[name]) for name in ("sink", "pair", "crossing")]) + "\n"
        elif kind in counts:
            counts[kind] += 1
        kept.append(line)
if not dropped:
    sys.exit("drop_sinks: no sink in %s matches %s" % (source, pattern))

with open(target, "w") as handle:
    handle.writelines(kept)
print("drop_sinks: %d sinks dropped from %s, written to %s" % (len(dropped), source, target))
