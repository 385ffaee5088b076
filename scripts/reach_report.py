#!/usr/bin/env python3
import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from crossing_report import Failure, revision  # noqa: E402

FIELDS = ["field", "endpoint", "unit", "copy", "check", "slack", "startpoint", "launch", "capture"]
Endpoint = collections.namedtuple("Endpoint", FIELDS[1:])


class Session:
    def __init__(self, level, path):
        self.level = level
        self.path = path
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise Failure("cannot read %s: %s" % (path, error))
        if len(lines) < 3:
            raise Failure("%s: empty session" % path)

        head = lines[0].split("\t")
        if len(head) != 6 or head[0] != "session" or head[1] != level:
            raise Failure("%s: no session line for %s" % (path, level))
        _, _, self.mode, self.corner, reach, copies = head
        self.reach = self.number(reach, 1)
        self.copies = int(self.number(copies, 1))
        if lines[1].split("\t") != FIELDS:
            raise Failure("%s:2: unexpected column names" % path)

        total = lines[-1].split("\t")
        if len(total) != 3 or total[0] != "total":
            raise Failure("%s: no total line, the session may have been cut short" % path)
        self.worst = self.number(total[2], len(lines))

        self.endpoints = []
        for number, line in enumerate(lines[2:-1], 3):
            fields = line.split("\t")
            if len(fields) != len(FIELDS) or fields[0] != "endpoint" or "" in fields:
                raise Failure("%s:%d: unparsable endpoint line" % (path, number))
            endpoint = Endpoint(*fields[1:])
            slack = self.number(endpoint.slack, number)
            if slack >= self.reach:
                raise Failure("%s:%d: slack %s is not under the reach" % (path, number, endpoint.slack))
            self.endpoints.append(endpoint._replace(slack=slack))
        if int(self.number(total[1], len(lines))) != len(self.endpoints):
            raise Failure("%s: %s endpoints in the total, %d listed" % (path, total[1], len(self.endpoints)))

    def number(self, text, line):
        try:
            return float(text)
        except ValueError:
            raise Failure("%s:%d: %r is no number" % (self.path, line, text))

    def label(self, endpoint):
        if endpoint.copy == "-":
            return literal(endpoint.unit)
        return "%s in ``ring_conc``" % literal(endpoint.unit)


def list_table(header, rows, indent=""):
    lines = [indent + ".. list-table::", indent + "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(indent + "   * - %s" % row[0])
        lines += [indent + "     - %s" % cell for cell in row[1:]]
    return lines + [""]


def literal(name):
    return "``%s``" % name


def level_section(session, paths):
    title = "%s, %s mode at the %s corner" % (session.level, session.mode, session.corner)
    lines = [title, "-" * len(title), ""]
    if not session.endpoints:
        lines += ["No endpoint of %s has less than %g ns of setup slack. The worst slack is %.3f ns." %
                  (session.level, session.reach, session.worst), ""]
        return lines

    by_unit = collections.OrderedDict()
    for endpoint in sorted(session.endpoints, key=lambda endpoint: endpoint.slack):
        by_unit.setdefault(session.label(endpoint), []).append(endpoint)
    text = ("%d endpoints of %s have less than %g ns of setup slack, in %d units. The worst is %.3f ns." %
            (len(session.endpoints), session.level, session.reach, len(by_unit), session.worst))
    if session.copies:
        text += (" Endpoints inside the %d partition copies count as the partition's, under its own unit "
                 "names." % session.copies)
    lines += [text, ""]

    header = ["Unit", "Endpoints", "Worst slack (ns)"]
    if session.copies:
        header.insert(1, "Copies")
    rows = []
    for label, endpoints in by_unit.items():
        row = [label, str(len(endpoints)), "%.3f" % endpoints[0].slack]
        if session.copies:
            copies = sorted(set(endpoint.copy for endpoint in endpoints) - {"-"})
            row.insert(1, ", ".join(copies) or "top")
        rows.append(row)
    lines += list_table(header, rows)

    # The copies repeat the same paths, so each unit lists distinct endpoints of the partition.
    lines += ["The worst %d endpoints of each unit:" % paths, ""]
    rows = []
    for label, endpoints in by_unit.items():
        seen = set()
        for endpoint in endpoints:
            inner = endpoint.endpoint if endpoint.copy == "-" else endpoint.endpoint[len(endpoint.copy) + 1:]
            if inner in seen:
                continue
            seen.add(inner)
            rows.append([label, literal(endpoint.startpoint), literal(endpoint.endpoint), endpoint.check,
                         "%.3f" % endpoint.slack, endpoint.launch, endpoint.capture])
            if len(seen) == paths:
                break
    lines += list_table(["Unit", "Startpoint", "Endpoint", "Check", "Slack (ns)", "Launch", "Capture"], rows)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, metavar="LEVEL=TSV")
    parser.add_argument("--paths", type=int, default=3)
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        sessions = []
        for entry in args.level:
            level, separator, path = entry.partition("=")
            if not separator:
                raise Failure("--level %s names no session file" % entry)
            sessions.append(Session(level, path))
        commit = revision()
    except Failure as error:
        print("reach_report: FAIL, %s" % error)
        return 1

    sources = [session.path for session in sessions]
    listed = sources[0] if len(sources) == 1 else "%s and %s" % (", ".join(sources[:-1]), sources[-1])
    reaches = sorted(set("%g" % session.reach for session in sessions))
    lines = [".. Generated by scripts/reach_report.py from %s at commit %s." % (listed, commit), "",
             "Paths within a spare gate's reach", "=================================", "",
             "A spare gate put into a path adds its own delay and two wire legs of up to 150 um, to its group "
             "and back, "
             "and a fix in metal and via layers alone cannot resize or buffer to win the time back. "
             "The tables list every setup endpoint with less slack than that reach (%s ns), from the "
             "project's own timing sessions on the final netlists and their extracted parasitics. Output "
             "ports are counted as the unit ``port``, and registers of a level's own module under the "
             "level's name." % " and ".join(reaches), ""]
    for session in sessions:
        lines += level_section(session, args.paths)
        print("reach_report: %s %d endpoints under %g ns in %d units, worst %.3f ns" %
              (session.level, len(session.endpoints), session.reach,
               len(set(session.label(endpoint) for endpoint in session.endpoints)), session.worst))
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
