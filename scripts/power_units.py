#!/usr/bin/env python3
"""Power of each top unit from sign-off's power report for each instance.

usage: power_units.py INSTANCES.tsv [--unit NAME ...]

Cells are booked to the unit whose instance path their name begins with, and within it to
registers, clock gates, other clock cells and the rest. A cell that names no unit is
booked to the level. Exits 1 on a line that it cannot read.
"""
import argparse
import collections
import csv
import re
import sys

UNITS = ["u_cmd_dist", "u_rec_buffer", "u_axil_regs", "u_timebase", "u_vc_port", "u_arm_stats",
         "u_reset_ctrl", "u_clock_gen", "u_ring0", "u_ring1", "u_ring2", "u_ring3"]


def kind(cell, name):
    if re.match(r"sg13g2_s?dfr|sg13g2_s?df", cell):
        return "registers"
    if cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
        return "clock gates"
    if re.search(r"clkbuf|clkinv|^clk|cts|clock", name) and cell.startswith("sg13g2_"):
        return "clock buffers"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    args = parser.parse_args()
    table = collections.defaultdict(float)
    count = collections.Counter()
    with open(args.instances) as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows)
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"power_units: {args.instances} has no instance, cell and total_w columns")
        total_column = header.index("total_w")
        for number, row in enumerate(rows, start=2):
            try:
                name, cell, total = row[0], row[1], float(row[total_column])
            except (IndexError, ValueError):
                sys.exit(f"power_units: {args.instances}:{number} cannot be read")
            unit = next((u for u in UNITS if name == u or name.startswith(u + ".") or name.startswith(u + "/")), "level")
            group = kind(cell, name)
            table[(unit, group)] += total
            count[(unit, group)] += 1
    groups = ["registers", "clock gates", "clock buffers", "other"]
    print("unit\t" + "\t".join(f"{g} (mW)" for g in groups) + "\tregisters\tgates\ttotal (mW)")
    for unit in UNITS + ["level"]:
        values = [table[(unit, g)] * 1e3 for g in groups]
        if sum(values) == 0 and count[(unit, "registers")] == 0:
            continue
        print(f"{unit}\t" + "\t".join(f"{v:.3f}" for v in values)
              + f"\t{count[(unit, 'registers')]}\t{count[(unit, 'clock gates')]}\t{sum(values):.3f}")


if __name__ == "__main__":
    main()
