#!/usr/bin/env python3
import re
import shutil
import sys

source, chains_source, target, chains_target = sys.argv[1:5]
with open(source) as handle:
    text = handle.read()
with open(chains_source) as handle:
    header = handle.readline()
    rows = [line.split() for line in handle if line.strip()]


def remove(pattern):
    global text
    match = re.search(pattern, text)
    if match is None:
        sys.exit("stitch_register: no %s in %s" % (pattern, source))
    text = text[:match.start()] + text[match.end():]


register = re.search(r"^\s*- (spare_\S+_sdfrbp_1_0) ", text, re.M)
if register is None:
    sys.exit("stitch_register: no spare register in %s" % source)
spare = register.group(1)

# The spare's SCD joins the scan net into the second register of the first chain, and the
# chain list takes the spare in front of that register.
chain = rows[0][0]
links = [row for row in rows if row[0] == chain]
if len(links) < 2:
    sys.exit("stitch_register: chain %s of %s is too short" % (chain, chains_source))
follower = links[1][2]
remove(r" \( %s SCD \)" % re.escape(spare))
scan_net = re.search(r"^\s*- (\S+)(?:\s*\(\s*\S+\s+\S+\s*\))*?\s*\( %s SCD \)" % re.escape(follower), text, re.M)
if scan_net is None:
    sys.exit("stitch_register: no net on the SCD of %s in %s" % (follower, source))
text = text[:scan_net.end()] + " ( %s SCD )" % spare + text[scan_net.end():]

stitched = []
for row in rows:
    if row[0] == chain and int(row[1]) >= int(links[1][1]):
        row = [row[0], str(int(row[1]) + 1)] + row[2:]
    stitched.append(row)
stitched.insert(rows.index(links[1]), [chain, links[1][1], spare, links[1][3], "sg13g2_sdfrbp_1"][:len(rows[0])])

with open(target, "w") as handle:
    handle.write(text)
with open(chains_target, "w") as handle:
    handle.write(header + "".join(" ".join(row) + "\n" for row in stitched))
shutil.copy(source[:-len(".def")] + ".lefs", target[:-len(".def")] + ".lefs")
print("stitch_register: %s SCD on %s, at order %s of chain %s" % (spare, scan_net.group(1), links[1][1], chain))
