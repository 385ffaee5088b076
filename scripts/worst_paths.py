#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from crossing_report import Failure, revision  # noqa: E402

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift", "capture")
MEMORY = "RM_IHPSG13_1P_"
ROW = re.compile(r"^\s*(?:(\d+)\s+([\d.]+)\s+)?(?:([\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?\s*$")


class Path:
    def __init__(self, lines, where):
        self.where = where
        text = "\n".join(lines)
        start = re.search(r"^Startpoint: (\S+)\s*(?:\((.*?)\))?\s*$", text, re.M | re.S)
        end = re.search(r"^Endpoint: (\S+)\s*\n?\s*\((.*?)\)", text, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", text, re.M)
        kind = re.search(r"^Path Type: (max|min)", text, re.M)
        if not (start and end and slack and kind):
            raise Failure("%s: a path without start, end, type or slack" % where)
        self.start, self.start_note = start.group(1), start.group(2) or ""
        self.end, self.end_note = end.group(1), end.group(2)
        self.slack = float(slack.group(1))
        self.kind = kind.group(1)
        self.rows = []
        part = 0
        for line in lines:
            if "data arrival time" in line:
                part += 1
                continue
            if "data required time" in line:
                break
            match = ROW.match(line)
            if match:
                fanout, _, _, delay, time, _, name, cell = match.groups()
                self.rows.append((part, fanout is not None, float(delay), float(time), name, cell))
        if "data arrival time" not in text:
            raise Failure("%s: path %s to %s has no arrival" % (where, self.start, self.end))
        self.read()

    def read(self):
        first = [row for row in self.rows if row[0] == 0]
        second = [row for row in self.rows if row[0] == 1]
        if not first:
            raise Failure("%s: path %s to %s has no launch rows" % (self.where, self.start, self.end))
        # the launch register's clock pin closes the clock network in the launch part
        launch_pin = None
        for index, row in enumerate(first):
            if row[4].startswith(self.start + "/") and not row[1]:
                launch_pin = index
                break
        if launch_pin is None:
            # an input port: the reference pin before the external delay carries the clock
            clock_rows = [index for index, row in enumerate(first) if not row[1] and "/" in row[4]
                          and row[4] != self.start]
            launch_pin = clock_rows[0] if clock_rows and first[clock_rows[0]][4] != self.start else None
        # latency is the sum of the clock network's delays, as the report's times may leave out the edge
        self.launch_arrival = sum(row[2] for row in first[:launch_pin + 1]) if launch_pin is not None else None
        data = first[launch_pin + 1:] if launch_pin is not None else first
        self.cell = sum(row[2] for row in data if row[1])
        self.wire = sum(row[2] for row in data if not row[1])
        outputs = [row for row in data if row[1]]
        self.first_cell = outputs[0][5] if outputs else ""
        self.first_delay = outputs[0][2] if outputs else 0.0
        self.cells = len(outputs)
        capture_pin = [index for index, row in enumerate(second) if row[4].startswith(self.end + "/") and not row[1]]
        self.capture_arrival = sum(row[2] for row in second[:capture_pin[0] + 1]) if capture_pin else None
        clocks = re.findall(r"clock(?:ed by)? (\w+)", self.start_note + " " + self.end_note)
        self.launch_clock = clocks[0] if clocks else ""
        self.capture_clock = clocks[-1] if clocks else ""

    def limit(self):
        total = self.cell + self.wire
        if self.first_cell.startswith(MEMORY) and self.first_delay > 0.4 * total:
            return "memory clock-to-output"
        if "port" in self.start_note or "recovery" in self.end_note or "removal" in self.end_note:
            return "port or reset, %s" % ("cell chain" if self.cell >= self.wire else "wire")
        if self.launch_clock and self.capture_clock and self.launch_clock != self.capture_clock:
            return "crossing, %s" % ("cell chain" if self.cell >= self.wire else "wire")
        return "cell chain" if self.cell >= self.wire else "wire"


def paths(path):
    if not os.path.isfile(path):
        raise Failure("cannot read %s" % path)
    found, block = [], []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("Startpoint:") and block:
                found.append(Path(block, path))
                block = []
            if line.startswith("Startpoint:") or block:
                block.append(line)
    if block:
        found.append(Path(block, path))
    return found


def sections(path):
    if not os.path.isfile(path):
        raise Failure("cannot read %s" % path)
    named, name = {}, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("== "):
                name = line[3:].strip()
                named[name] = []
            elif name is not None:
                named[name].append(line.rstrip("\n"))
    return named


def worst(found, where):
    if not found:
        raise Failure("%s holds no path" % where)
    return min(found, key=lambda path: path.slack)


def arrival(value):
    return "%.3f" % value if value is not None else "port"


def row(label, path):
    return [label, "``%s``" % path.start, "``%s``" % path.end, "%.3f" % path.slack, arrival(path.launch_arrival),
            arrival(path.capture_arrival), "%d / %.3f / %.3f" % (path.cells, path.cell, path.wire), path.limit()]


def table(title, rows):
    header = ["Case", "Launch", "Capture", "Slack", "Launch clock", "Capture clock", "Cells / cell ns / wire ns",
              "Limit"]
    lines = [title, "~" * len(title), "", ".. list-table::", "   :header-rows: 1", ""]
    for cells in [header] + rows:
        lines.append("   * - %s" % cells[0])
        lines.extend("     - %s" % cell for cell in cells[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="a sign-off run's folder, whose timing reports are read")
    parser.add_argument("--session", action="append", default=[], metavar="TITLE=PATTERN",
                        help="the path_report sessions LEVEL_MODE_CORNER.tsv that a pattern matches")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("output")
    args = parser.parse_args()
    modes = args.modes.split(",")
    lines = [".. Generated by make reports (scripts/worst_paths.py) at commit %s." % revision(), ""]
    lines += ["Worst paths", "===========", ""]
    lines.append("The worst setup and hold path of each level, mode and corner, from the sign-off runs' timing "
                 "reports and from the project's own sessions on each corner's extraction. Launch and capture "
                 "clock are the clock latency at the two registers, in ns. A cell delay includes the load that "
                 "the cell drives, and the wire delay is the RC delay from driver to load pin.")
    lines.append("")
    for entry in args.signoff:
        level, _, folder = entry.partition("=")
        rows = []
        for mode in modes:
            for corner, name in CORNERS.items():
                for check in ("setup", "hold"):
                    where = os.path.join(folder, "timing", mode, name, "%s.rpt" % check)
                    rows.append(row("%s %s %s" % (mode, corner, check), worst(paths(where), where)))
        lines += table("%s at sign-off" % level, rows)
    for entry in args.session:
        title, _, pattern = entry.partition("=")
        rows = []
        files = sorted(glob.glob(pattern))
        if not files:
            raise Failure("no session matches %s" % pattern)
        for path in files:
            name = os.path.basename(path)
            level, mode, corner = name[:-4].rsplit("_", 2)
            if mode not in modes:
                continue
            for section, block in sections(path).items():
                found = []
                for piece in ("\n" + "\n".join(block)).split("\nStartpoint:")[1:]:
                    found.append(Path(("Startpoint:" + piece).split("\n"), name))
                rows.append(row("%s %s %s, %s" % (level, mode, corner, section), worst(found, name + " " + section)))
        lines += table(title, rows)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print("worst_paths: written to %s" % args.output)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print("worst_paths: FAIL, %s" % failure)
        sys.exit(1)
