#!/usr/bin/env python3
"""Copy a partition netlist with the enable of its first clk_core clock gate taken from a
clk_ring register, the receive input's valid flag, so that its gate sees a crossing."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

register = re.search(r"\\u_rx_cw\.in_valid\$\S*\s*\((.*?)\);", text, re.S)
gate = re.search(r"sg13g2_slgcp_1 (clockgate\$_\d+) \((.*?)\);", text, re.S)
if not register or not gate:
    sys.exit("edit_netlist: no receive valid register or no inferred clock gate in %s" % source)
launched = re.search(r"\.Q\(([^()]*)\)", register.group(1)).group(1)
body = re.sub(r"\.GATE\([^()]*\)", lambda match: ".GATE(%s)" % launched, gate.group(2))
text = text[:gate.start(2)] + body + text[gate.end(2):]
open(target, "w").write(text)
print("edit_netlist: %s takes its enable from %s" % (gate.group(1), launched.strip()))
