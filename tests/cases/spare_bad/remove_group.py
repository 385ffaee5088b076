#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from def_reader import component_box, read_def, read_lef, read_lef_list  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--group", help="group to remove, by default the one whose loss leaves a cell farthest from a group")
args = parser.parse_args()
lefs = args.source[:-len(".def")] + ".lefs"

# nearest and second nearest group of every logic cell
design = read_def(args.source)
macros = read_lef(read_lef_list(lefs))
members = {}
for name, component in design.components.items():
    match = re.match(r"spare_.*?_(g\d+)_", name)
    if match:
        members.setdefault(match.group(1), []).append(component_box(component, macros[component.master], design.dbu))
centres = {group: ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2.0,
                   (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2.0) for group, boxes in members.items()}
if len(centres) < 2:
    sys.exit("remove_group: fewer than two spare groups in %s" % args.source)
loss = {group: (0.0, "") for group in centres}
for name, component in design.components.items():
    macro = macros[component.master]
    if name.startswith("spare") or macro.cls != "CORE" or all(use != "SIGNAL" for _, use in macro.pins.values()):
        continue
    box = component_box(component, macro, design.dbu)
    x, y = (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0
    (_, first), (second, _) = sorted((abs(cx - x) + abs(cy - y), group) for group, (cx, cy) in centres.items())[:2]
    if second / design.dbu > loss[first][0]:
        loss[first] = (second / design.dbu, name)
group = args.group or max(loss, key=lambda item: loss[item][0])
if group not in centres:
    sys.exit("remove_group: no group %s in %s" % (group, args.source))

# the group's components and tie nets leave the DEF, and its register leaves the clock net
with open(args.source) as handle:
    text = handle.read()
level = design.name
instances = re.compile(r"^\s*- spare_%s_%s_\S+ [^;]*;\n" % (level, group), re.M)
nets = re.compile(r"^\s*- spare_%s_%s_(?:low_\d+|high) [^;]*;\n" % (level, group), re.M)
removed = {}
for section, pattern in (("COMPONENTS", instances), ("NETS", nets)):
    head = re.search(r"^%s (\d+) ;\n" % section, text, re.M)
    end = text.index("\nEND %s" % section, head.end())
    body, count = pattern.subn("", text[head.end():end])
    if section == "NETS":
        body = re.sub(r" \( spare_%s_%s_\S+ \S+ \)" % (level, group), "", body)
    removed[section] = count
    text = text[:head.start()] + "%s %d ;\n" % (section, int(head.group(1)) - count) + body + text[end:]

with open(args.target, "w") as handle:
    handle.write(text)
shutil.copy(lefs, args.target[:-len(".def")] + ".lefs")
print("remove_group: %s removed (%d cells, %d nets), %s is then %.1f um from the nearest group"
      % (group, removed["COMPONENTS"], removed["NETS"], loss[group][1], loss[group][0]))
