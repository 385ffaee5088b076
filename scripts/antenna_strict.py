#!/usr/bin/env python3
import argparse
import collections
import hashlib
import os
import pathlib
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

# The kit's note lets a metal ratio up to this stand against its limit of 200.
STANDING_RATIO = 220.0

# strict form of the deck
# The kit's deck takes any source or drain on a net as its protection, even one that only a
# higher metal joins, which leaves the lower metals' charge on the gate unjudged. The copy
# never sets the diode flag, so every gate is held to the limits without a diode, and gives a
# layer's ratio as 0 only where a diode is already joined at that layer.
SUBSTITUTIONS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
]
# The copy stands outside the kit, so it reads its rule values from the kit's own folder.
SCRIPT_DIR = r"^ *script_dir = .*$"

STEP = re.compile(r"\{ (met|via)_name: '(\w+)',\s*ratio: \"(\w+)\"")
VALUE = re.compile(r"^\[#?([^\]]+)\]\s*\w+:\s*([-+\d.eE]+)\s*$")
LIMIT = re.compile(r"[=:]\s*([\d.]+?)\.?\s*$")


class Failure(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def strict_deck(kit_deck, work):
    text = kit_deck.read_text()
    for pattern, replacement in SUBSTITUTIONS:
        text, count = re.subn(pattern, replacement, text)
        if count == 0:
            raise Failure(f"the deck {kit_deck} has no match for {pattern}")
    text, count = re.subn(SCRIPT_DIR, f"  script_dir = '{kit_deck.parent}'", text, flags=re.MULTILINE)
    if count == 0:
        raise Failure(f"the deck {kit_deck} sets no script_dir")
    deck = work / "antenna_strict.drc"
    deck.write_text(text)
    return deck


def ratio_tags(kit_deck):
    # each cumulative rule and the net property that holds its ratio
    tags = {}
    for kind, name, tag in STEP.findall(kit_deck.read_text()):
        for rule in ("Ant.b", "Ant.e") if kind == "met" else ("Ant.d", "Ant.f"):
            tags[f"{rule}_{name}"] = tag
    if not tags:
        raise Failure(f"no cumulative ratio steps found in {kit_deck}")
    return tags


def read_report(report, tags):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read {report}: {error}")
    if root.tag != "report-database":
        raise Failure(f"{report} is no report database")

    rules = {}
    for category in root.iter("category"):
        name = category.findtext("name", "").strip().strip("'")
        description = category.findtext("description", "").strip()
        match = LIMIT.search(description)
        rules[name] = float(match.group(1)) if match else None
    if not rules:
        raise Failure(f"{report} holds no rules")

    counts = collections.Counter()
    cells = collections.defaultdict(collections.Counter)
    ratios = collections.defaultdict(list)
    for item in root.iter("item"):
        rule = item.findtext("category", "").strip().strip("'")
        if rule not in rules:
            raise Failure(f"{report}: an item of unknown rule {rule}")
        counts[rule] += 1
        cells[rule][item.findtext("cell", "").strip()] += 1
        values = {}
        for value in item.iter("value"):
            match = VALUE.match((value.text or "").strip())
            if match:
                values[match.group(1)] = float(match.group(2))
        if rule in tags and tags[rule] in values:
            ratios[rule].append(values[tags[rule]])
    return rules, counts, cells, ratios


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("work")
    parser.add_argument("--summary")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    kit_deck = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
    report = work / f"{args.top}_antenna.lyrdb"
    log = work / f"{args.top}_antenna.log"
    summary = pathlib.Path(args.summary) if args.summary else work / f"{args.top}_antenna.tsv"
    klayout = os.environ.get("KLAYOUT", "klayout")

    try:
        if not os.path.isfile(args.gds):
            raise Failure(f"no layout {args.gds}")
        digest = sha256(args.gds)
        deck = strict_deck(kit_deck, work)
        tags = ratio_tags(kit_deck)

        # deck run
        report.unlink(missing_ok=True)
        summary.unlink(missing_ok=True)
        command = [klayout, "-b", "-r", str(deck), "-rd", f"input={os.path.abspath(args.gds)}",
                   "-rd", f"topcell={args.top}", "-rd", f"report={report.resolve()}",
                   "-rd", f"threads={args.threads}", "-rd", "run_mode=deep"]
        start = time.monotonic()
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
        wall = time.monotonic() - start
        if result.returncode != 0:
            raise Failure(f"klayout ended with {result.returncode}, see {log}")
        if not report.is_file():
            raise Failure(f"klayout wrote no report {report}, see {log}")
        if sha256(args.gds) != digest:
            raise Failure(f"{args.gds} changed during the run")
        rules, counts, cells, ratios = read_report(report, tags)
    except Failure as error:
        print(f"antenna_strict: FAIL, {args.top}: {error}")
        return 1

    # summary by rule
    lines = [f"# antenna_strict.py, strict copy of {kit_deck}",
             f"# {args.top} {os.path.abspath(args.gds)} sha256 {digest}",
             f"# klayout {wall:.0f} s wall, {args.threads} threads, deep mode, report {report.resolve()}",
             "rule\tlimit\tviolations\tworst_ratio\tover_200\tover_220\tcells"]
    for rule in sorted(rules):
        limit = "" if rules[rule] is None else f"{rules[rule]:g}"
        values = ratios.get(rule, [])
        worst = f"{max(values):.1f}" if values else ""
        over = [str(sum(1 for value in values if value > bound)) if values else "" for bound in (200.0, STANDING_RATIO)]
        where = ",".join(f"{cell}:{count}" for cell, count in sorted(cells[rule].items()))
        lines.append(f"{rule}\t{limit}\t{counts[rule]}\t{worst}\t{over[0]}\t{over[1]}\t{where}")
    summary.parent.mkdir(parents=True, exist_ok=True)
    summary.write_text("\n".join(lines) + "\n")

    broken = [rule for rule in sorted(rules) if counts[rule]]
    for rule in broken:
        values = ratios.get(rule, [])
        detail = (f", worst ratio {max(values):.1f}, {sum(1 for value in values if value > STANDING_RATIO)} over {STANDING_RATIO:g}"
                  if values else "")
        print(f"antenna_strict: {args.top} {rule}: {counts[rule]} violations{detail}")
    print(f"antenna_strict: {args.top} sha256 {digest}, {sum(counts.values())} violations in {len(broken)} of "
          f"{len(rules)} rules, {wall:.0f} s, summary {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
