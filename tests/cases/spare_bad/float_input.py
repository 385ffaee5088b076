#!/usr/bin/env python3
import re
import shutil
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

match = re.search(r" \( (spare_\S+_nand2_1_0) A \)", text)
if match is None:
    sys.exit("float_input: no spare nand2_1 in %s" % source)
text = text[:match.start()] + text[match.end():]

with open(target, "w") as handle:
    handle.write(text)
shutil.copy(source[:-len(".def")] + ".lefs", target[:-len(".def")] + ".lefs")
print("float_input: %s A left floating in %s" % (match.group(1), target))
