#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_report import Failure, Session, sink_of  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DIRECTIONS = [("clk_core", "clk_half"), ("clk_half", "clk_core"), ("clk_core", "clk_ring"), ("clk_ring", "clk_core")]
EXCEPTION_COMMANDS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
                      "set_clock_groups", "set_disable_timing")


def register_of(pin):
    # a register's name without its bit, its synthesis suffix and its clock pin
    instance = pin.rpartition("/")[0]
    instance = re.sub(r"\$[^/]*$", "", instance)
    match = re.match(r"^(.*)\[(\d+)\]$", instance)
    return match.group(1) if match else instance


def unit_of(pin, top):
    instance = pin.rpartition("/")[0]
    level, _, local = instance.rpartition("/")
    unit = local.split(".")[0] if "." in local else ""
    return "/".join(part for part in (level, unit) if part) or top


def written_exceptions(sdc_path):
    # each exception command of the constraints with the comment lines right above it
    exceptions = []
    comment = []
    with open(sdc_path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("#"):
                comment.append(text.lstrip("#").strip())
                continue
            words = text.split()
            if words and words[0] in EXCEPTION_COMMANDS:
                if not comment:
                    raise Failure("%s:%d: %s has no written reason above it" % (sdc_path, number, words[0]))
                exceptions.append((number, words[0], text, " ".join(comment)))
            comment = []
    return exceptions


def git(*arguments):
    result = subprocess.run(["git", "--no-optional-locks", *arguments], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure("cannot read the commit: git %s: %s" % (" ".join(arguments), result.stderr.strip()))
    return result.stdout


def revision():
    # the commit, and every file of the checkout that differs from it, untracked ones too
    # runs/ is left out because it holds only documents, which no generator reads, and sign-off's
    # --record and make reports itself write there.
    commit = git("rev-parse", "--short", "HEAD").strip()
    fields = git("status", "--porcelain", "-z", "--", ".", ":(exclude)runs").split("\0")
    changed = set()
    while fields:
        entry = fields.pop(0)
        if entry:
            changed.add(entry[3:])
            if entry[0] in "RC":
                changed.add(fields.pop(0))
    if not changed:
        return commit
    names = sorted(changed)
    listed = names[0] if len(names) == 1 else "%s and %s" % (", ".join(names[:-1]), names[-1])
    return "%s, with uncommitted changes to %s" % (commit, listed)


def csv_cell(text):
    return '"%s"' % text.replace('"', '""')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("session_dir")
    parser.add_argument("output")
    parser.add_argument("--constraints", required=True, help="the functional constraints that the sessions read")
    args = parser.parse_args()
    level = args.level
    sdc = os.path.relpath(os.path.join(ROOT, args.constraints), ROOT)

    sessions = {corner: Session(os.path.join(args.session_dir, "%s_func_%s.tsv" % (level, corner)), level, "func",
                                corner) for corner in ("slow", "fast")}
    exceptions = written_exceptions(os.path.join(ROOT, sdc))
    for corner, session in sessions.items():
        if len(session.exceptions) != len(exceptions):
            raise Failure("the %s session noted %d exceptions and %s holds %d"
                          % (corner, len(session.exceptions), sdc, len(exceptions)))
        for (number, command, _, _), (_, noted, touched) in zip(exceptions, session.exceptions):
            if noted != command:
                raise Failure("%s:%d holds %s, the session noted %s" % (sdc, number, command, noted))
            if touched == "undecided":
                raise Failure("%s:%d: %s acts through pins or arcs, so the crossing pairs that it touches "
                              "cannot be told from its end points" % (sdc, number, command))
    touched = [max(session.exceptions[index][2] for session in sessions.values()) for index in range(len(exceptions))]

    # worst figures of each register pair over its bits
    slow, fast = sessions["slow"], sessions["fast"]
    fast_rows = {(row[0], row[1], row[2], row[3]): row for row in fast.crossings}
    groups = {}
    for launch, capture, launch_clock, capture_clock, setup, hold in slow.crossings:
        key = (launch, capture, launch_clock, capture_clock)
        if key not in fast_rows:
            raise Failure("the fast session has no crossing from %s to %s" % (launch, capture))
        fast_setup, fast_hold = fast_rows[key][4:6]
        figures = [setup, hold, fast_setup, fast_hold]
        if None in figures:
            raise Failure("crossing from %s to %s has no timed setup or hold path at one corner" % (launch, capture))
        insertion = [sink_of(slow, launch, "crossing")[3], sink_of(slow, capture, "crossing")[3],
                     sink_of(fast, launch, "crossing")[3], sink_of(fast, capture, "crossing")[3]]
        group = groups.setdefault((launch_clock, capture_clock), {}).setdefault(unit_of(capture, level), {})
        entry = group.setdefault((register_of(launch), register_of(capture)),
                                 {"bits": 0, "insertion": [None] * 4, "slack": [None] * 4})
        entry["bits"] += 1
        entry["insertion"] = [value if old is None else max(old, value)
                              for old, value in zip(entry["insertion"], insertion)]
        entry["slack"] = [value if old is None else min(old, value) for old, value in zip(entry["slack"], figures)]
    if len(fast_rows) != len(slow.crossings):
        raise Failure("the slow and fast sessions find %d and %d crossing pairs" % (len(slow.crossings), len(fast_rows)))

    pairs = sum(entry["bits"] for by_unit in groups.values() for unit in by_unit.values() for entry in unit.values())
    lines = [".. Generated by make reports (scripts/crossing_report.py) at commit %s." % revision(), ""]
    title = "Clock crossings of %s" % level
    lines += [title, "=" * len(title), ""]
    lines.append("This report lists every timed register pair between clk_core and a divided clock in the flat "
                 "%s, %d register bits in all, in functional mode. The slow corner is timed with maximum RC "
                 "and the fast corner with minimum RC, each from its own extraction of the final layouts. "
                 "Insertion is the late arrival of the rising edge at the register's clock pin, in ns after the "
                 "ideal edge at the clk_core pin. A row gives one register pair with the latest insertion and "
                 "the least slack over its bits, and each table is sorted by its least slack." % (level, pairs))
    lines.append("")
    lines += ["Timing exceptions", "-----------------", ""]
    lines.append("The functional constraints (``%s``) hold these path exceptions. The pairs touched are counted "
                 "over every crossing pair below, from each exception's end points." % sdc)
    lines += ["", ".. csv-table::", '   :header: "Line", "Exception", "Written reason", "Crossing pairs touched"',
              "   :widths: 6, 34, 50, 10", ""]
    for (number, _, text, reason), count in zip(exceptions, touched):
        lines.append("   %d, %s, %s, %d" % (number, csv_cell("``%s``" % text), csv_cell(reason), count))
    lines.append("")
    names = {"clk_core": "clk_core", "clk_half": "clk_half", "clk_ring": "clk_ring"}
    for launch_clock, capture_clock in DIRECTIONS:
        by_unit = groups.get((launch_clock, capture_clock), {})
        title = "%s to %s" % (names[launch_clock], names[capture_clock])
        lines += [title, "-" * len(title), ""]
        if not by_unit:
            lines += ["No register pair is timed in this direction.", ""]
            continue
        for unit in sorted(by_unit):
            entries = by_unit[unit]
            heading = "%s, captured in %s" % (title, unit)
            lines += [heading, "~" * len(heading), ""]
            hit = [exceptions[index][0] for index, count in enumerate(touched) if count]
            lines.append("No timing exception touches these pairs." if not hit else
                         "The exceptions on lines %s of the constraints may touch these pairs."
                         % ", ".join(str(number) for number in hit))
            lines += ["", ".. csv-table::",
                      '   :header: "Launch", "Capture", "Bits", "Slow insertion", "Slow setup", "Slow hold", '
                      '"Fast insertion", "Fast setup", "Fast hold"', ""]
            for (launch, capture), entry in sorted(entries.items(), key=lambda item: min(item[1]["slack"])):
                insertion, slack = entry["insertion"], entry["slack"]
                lines.append("   %s, %s, %d, %.3f / %.3f, %.3f, %.3f, %.3f / %.3f, %.3f, %.3f"
                             % (csv_cell("``%s``" % launch), csv_cell("``%s``" % capture), entry["bits"],
                                insertion[0], insertion[1], slack[0], slack[1], insertion[2], insertion[3],
                                slack[2], slack[3]))
            lines.append("")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    units = sum(len(by_unit) for by_unit in groups.values())
    print("crossing_report: %s, %d register bits in %d groups, %d exceptions, written to %s"
          % (level, pairs, units, len(exceptions), args.output))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print("crossing_report: FAIL, %s" % failure)
        sys.exit(1)
