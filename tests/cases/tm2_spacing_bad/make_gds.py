#!/usr/bin/env python3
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
