#!/usr/bin/env python3
import re
import shutil
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()


def connections(net):
    match = re.search(r"^(\s*- %s)((?:\s*\(\s*\S+\s+\S+\s*\))+)" % re.escape(net), text, re.M)
    if match is None:
        sys.exit("overload_tie: no net %s in %s" % (net, source))
    return match


first = re.search(r"^\s*- (spare_\S+?_g\d+_low_)0\s", text, re.M)
if first is None:
    sys.exit("overload_tie: no spare tie net in %s" % source)
prefix = first.group(1)

# every input on the group's second tie joins the first one
donor = connections(prefix + "1")
pins = re.findall(r"\(\s*\S+\s+\S+\s*\)", donor.group(2))
moved = [pin for pin in pins if not re.search(r"_tielo_\d+\s+L_LO\s*\)", pin)]
kept = [pin for pin in pins if pin not in moved]
text = text[:donor.start(2)] + " " + " ".join(kept) + text[donor.end(2):]
receiver = connections(prefix + "0")
text = text[:receiver.end(2)] + " " + " ".join(moved) + text[receiver.end(2):]

with open(target, "w") as handle:
    handle.write(text)
shutil.copy(source[:-len(".def")] + ".lefs", target[:-len(".def")] + ".lefs")
total = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", connections(prefix + "0").group(2))) - 1
print("overload_tie: %d inputs moved from %s1 onto %s0, which now drives %d" % (len(moved), prefix, prefix, total))
