#!/usr/bin/env python3
"""Write two wide TopMetal2 strips side by side.

usage: make_gds.py OUT.gds [SPACE_UM]

The strips are 10 um wide and 60 um long. At the default space of 4 um they
break the wide-line rule, and at 5 um they meet it.
"""

import sys

import klayout.db as db

target = sys.argv[1]
space = float(sys.argv[2]) if len(sys.argv) > 2 else 4.0

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_pair")
metal = layout.layer(134, 0)
width = 10.0
length = 60.0
top.shapes(metal).insert(db.DBox(0.0, 0.0, length, width))
top.shapes(metal).insert(db.DBox(0.0, width + space, length, 2 * width + space))
layout.write(target)
