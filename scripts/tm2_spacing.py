#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
LAYER_NAME = "TopMetal2"


def layer_number():
    tech = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map")
    with open(tech) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 4 and fields[0] == LAYER_NAME and "NET" in fields[1].split(","):
                return int(fields[2]), int(fields[3])
    raise RuntimeError("%s drawing layer not found in %s" % (LAYER_NAME, tech))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top")
    parser.add_argument("--report")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        sys.exit("tm2_spacing: FAIL, no layout %s" % args.gds)
    layout = db.Layout()
    layout.read(args.gds)
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            sys.exit("tm2_spacing: FAIL, no cell %s in %s" % (args.top, args.gds))
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit("tm2_spacing: FAIL, %d top cells in %s, name one with --top" % (len(tops), args.gds))
        top = tops[0]

    number, datatype = layer_number()
    index = layout.find_layer(number, datatype)
    if index is None:
        sys.exit("tm2_spacing: FAIL, %s has no %s layer (%d/%d)" % (args.gds, LAYER_NAME, number, datatype))
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        sys.exit("tm2_spacing: FAIL, no %s shapes under %s" % (LAYER_NAME, top.name))

    # parts wider than the rule width survive an opening by half of it
    unit = layout.dbu
    half = int(round(WIDE_UM / 2 / unit))
    wide = metal.sized(-half).sized(half)
    wide.merge()

    # pairs of facing edges closer than the space, projected over more than the run
    # Shielding is off because every wide part lies on its own line, whose edges would
    # otherwise hide it. Each violation then comes back from both sides.
    run = int(round(RUN_UM / unit)) + 1
    found = metal.separation_check(wide, int(round(SPACE_UM / unit)), False, db.Metrics.Projection,
                                   None, run, None, False)
    pairs = {}
    for pair in found.each():
        pairs.setdefault(pair.bbox().to_s(), pair)

    lines = []
    lines.append("layout %s, cell %s, %s %d/%d" % (args.gds, top.name, LAYER_NAME, number, datatype))
    lines.append("%d %s shapes after merging, %d parts wider than %.1f um"
                 % (metal.count(), LAYER_NAME, wide.count(), WIDE_UM))
    for polygon in wide.each():
        box = polygon.bbox()
        lines.append("wide  (%.2f %.2f) (%.2f %.2f)" % (box.left * unit, box.bottom * unit,
                                                          box.right * unit, box.top * unit))
    for key in sorted(pairs):
        pair = pairs[key]
        box = pair.bbox()
        first, second = pair.first, pair.second
        along = min(first.length(), second.length()) * unit
        lines.append("TM2.bR space %.3f um over %.1f um at (%.2f %.2f) (%.2f %.2f)"
                     % (pair.distance() * unit, along, box.left * unit, box.bottom * unit,
                        box.right * unit, box.top * unit))
    verdict = "FAIL" if len(pairs) else "PASS"
    lines.append("tm2_spacing: %s, %d wide-line spacing violations (space under %.1f um over more than %.1f um)"
                 % (verdict, len(pairs), SPACE_UM, RUN_UM))

    text = "\n".join(lines) + "\n"
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if len(pairs) else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RuntimeError, OSError) as error:
        sys.exit("tm2_spacing: FAIL, %s" % error)
