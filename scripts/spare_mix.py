#!/usr/bin/env python3
"""Cell types of the release 1.2 partition ECO and the release 2.0 changed units against a spare group."""
import argparse
import collections
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = "sg13g2_"

# classes counted apart from the logic gates, first match wins
CLASSES = [
    ("flip-flops and latches", re.compile(r"s?df|dll|dlh")),
    ("clock gates", re.compile(r"s?lgcp")),
    ("buffers", re.compile(r"buf_|dlygate")),
    ("ties", re.compile(r"tie(lo|hi)$")),
    ("antenna diodes", re.compile(r"antenna")),
]
MEMORIES = "memories"
CLASS_ORDER = [label for label, _ in CLASSES] + [MEMORIES]

ECO_CELL = re.compile(r"^\s*eco_create_cell\s+(?:\{[^}]*\}|\S+)\s+(\S+)")
INSTANCE = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(?:\\\S+|[\w$\[\]]+)\s*\(")
NOT_CELLS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def fail(message):
    sys.exit(f"spare_mix: {message}")


def short(cell):
    return cell[len(KIT):] if cell.startswith(KIT) else cell


def kind(cell):
    if not cell.startswith(KIT):
        return MEMORIES
    name = short(cell)
    for label, pattern in CLASSES:
        if pattern.match(name):
            return label
    return "logic"


def eco_cells(path):
    counts = collections.Counter()
    with open(path) as handle:
        for line in handle:
            match = ECO_CELL.match(line)
            if match:
                counts[match.group(1)] += 1
    if not counts:
        fail(f"{path} creates no cell")
    return counts


def netlist_cells(path):
    counts = collections.Counter()
    modules = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                modules += 1
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in NOT_CELLS:
                counts[match.group(1)] += 1
    if modules != 1:
        fail(f"{path} holds {modules} modules, not one")
    if not counts:
        fail(f"{path} holds no cell")
    return counts


def group_cells(path):
    text = open(path).read()
    mix = re.search(r"^set spare_mix \{(.*?)^\}", text, re.S | re.M)
    register = re.search(r"^set spare_register_cell (\S+)", text, re.M)
    tie_low = re.search(r"^set spare_tie_low_count (\d+)", text, re.M)
    if not (mix and register and tie_low):
        fail(f"{path} sets no spare_mix, spare_register_cell or spare_tie_low_count")
    words = mix.group(1).split()
    if len(words) % 2:
        fail(f"{path}: spare_mix is not a list of cells and counts")
    counts = {cell: str(int(count)) for cell, count in zip(words[0::2], words[1::2])}
    counts[KIT + "tielo"] = tie_low.group(1)
    counts[KIT + "tiehi"] = str(len(re.findall(r"\[list sg13g2_tiehi ", text)))
    counts[register.group(1)] = "0 or 1"
    return counts


def shown(path):
    relative = os.path.relpath(os.path.abspath(path), ROOT)
    return os.path.abspath(path) if relative.startswith("..") else relative


def number(value):
    return f"{value:,}" if value else ""


def table(lines, header, rows):
    lines += [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell else "     -" for cell in row[1:]]
    lines.append("")


def main():
    parser = argparse.ArgumentParser(description="spare group mix against the release 1.2 ECO and the release 2.0 units")
    parser.add_argument("--eco", default=os.path.join(ROOT, "build/ring_conc_eco/patch.tcl"))
    parser.add_argument("--unit", action="append", metavar="NAME=NETLIST",
                        help="a changed unit's netlist, by default cmd_dist and rec_buffer of build/vbc_hub_r2")
    parser.add_argument("--plan", default=os.path.join(ROOT, "flow/spares.tcl"))
    parser.add_argument("--output", default=os.path.join(ROOT, "runs/spare_mix_22.rst"))
    args = parser.parse_args()
    units = args.unit or [f"{name}={os.path.join(ROOT, 'build/vbc_hub_r2', 'synth.' + name + '.v')}"
                          for name in ("cmd_dist", "rec_buffer")]
    units = [unit.split("=", 1) for unit in units]
    if any(len(unit) != 2 for unit in units):
        fail("--unit takes NAME=NETLIST")

    eco = eco_cells(args.eco)
    unit_counts = [(name, netlist_cells(path)) for name, path in units]
    group = group_cells(args.plan)

    types = set(eco) | set(group)
    for _, counts in unit_counts:
        types |= set(counts)
    sources = [eco] + [counts for _, counts in unit_counts]

    def order(cell):
        return (-eco[cell], -sum(counts[cell] for counts in sources[1:]), cell)

    logic = sorted((cell for cell in types if kind(cell) == "logic"), key=order)
    apart = sorted((cell for cell in types if kind(cell) != "logic"),
                   key=lambda cell: (CLASS_ORDER.index(kind(cell)), order(cell)))
    names = [name for name, _ in unit_counts]
    header = ["Cell", "ECO"] + [f"``{name}``" for name in names] + ["Group"]

    files = [args.eco] + [path for _, path in units] + [args.plan]
    lines = [".. Generated by scripts/spare_mix.py from %s." % ", ".join(shown(path) for path in files), "",
             "Spare cell mix", "==============", ""]
    lines.append(
        "Cells created by the release 1.2 partition ECO (``eco_create_cell``) and instances of the release 2.0 "
        "changed units' synthesized netlists, by cell type without the ``sg13g2_`` prefix, against one spare "
        "group of release 2.2 as ``flow/spares.tcl`` builds it. The logic gates come first. Flip-flops, "
        "clock gates, buffers, ties, antenna diodes and memories are counted apart in the second table.")
    lines.append("")

    lines += ["Logic gates", "-----------", ""]
    rows = [[f"``{short(cell)}``"] + [number(counts[cell]) for counts in sources] + [group.get(cell, "")]
            for cell in logic]
    totals = [sum(counts[cell] for cell in logic) for counts in sources]
    group_total = sum(int(group[cell]) for cell in logic if cell in group)
    rows.append(["all logic gates"] + [number(total) for total in totals] + [str(group_total)])
    table(lines, header, rows)

    held = [cell for cell in logic if cell in group]
    labels = ["the ECO"] + [f"``{name}``" for name in names]
    for label, counts, total in zip(labels, sources, totals):
        covered = sum(counts[cell] for cell in held)
        lines.append(f"Of the {total:,} logic gates of {label}, {covered:,} ({100.0 * covered / total:.1f}%) "
                     f"are of the {len(held)} types that a group holds.")
        lines.append("")
    for cell in held:
        lacking = [label for label, counts in zip(labels, sources) if not counts[cell]]
        if lacking:
            lines.append(f"``{short(cell)}`` is held by a group but not used by {' or '.join(lacking)}.")
            lines.append("")

    lines += ["Counted apart", "-------------", ""]
    rows = [[f"``{short(cell)}``", kind(cell)] + [number(counts[cell]) for counts in sources] + [group.get(cell, "")]
            for cell in apart]
    table(lines, [header[0], "Class"] + header[1:], rows)
    lines.append("A group holds its register only where its tile already holds a leaf cluster of the level's "
                 "clk_core registers. The units' flip-flops are counted before scan insertion.")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"spare_mix: wrote {shown(args.output)}, {len(logic)} logic types, {len(apart)} counted apart, "
          f"ECO {sum(eco.values())} cells, " + ", ".join(f"{name} {sum(c.values())}" for name, c in unit_counts))


if __name__ == "__main__":
    main()
