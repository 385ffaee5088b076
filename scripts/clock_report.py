#!/usr/bin/env python3
import csv
import math
import os
import sys

USAGE = 'usage: clock_report.py LEVEL SESSION_DIR REPORT_DIR'

MODES = ["func", "shift", "capture"]
CORNERS = ["slow", "fast"]
DIVIDED = ("clk_half", "clk_ring")
SKEW_LIMIT = 0.6
SPREAD_LIMIT = 0.6

# insertion after the ideal clk_core edge at the top's pin, divider included
INSERTION_FLAT = {"vbc_hub": 3.0, "ring_conc": 5.1}

# Alone, the partition is timed from its own clock ports, which the clock plan
# reaches 1.6 ns after the top's clk_core pin, so that much comes off the limit.
PARTITION_PORT_ARRIVAL = 1.6
INSERTION_ALONE = {"ring_conc": INSERTION_FLAT["ring_conc"] - PARTITION_PORT_ARRIVAL}

ARRIVALS = ("Arrivals are the late arrivals of the rising clock edge at the pin, in ns after the ideal "
            "edge at the clock port, with the constraints' input driver and late derate.")

NUMBERS = {"sink": 5, "crossing": 5, "slack": 2}
FIELDS = {"session": 5, "sink": 7, "pair": 3, "crossing": 7, "exception": 4, "slack": 5, "end": 4}


class Failure(Exception):
    pass


class Session:
    def __init__(self, path, level, mode, corner):
        self.path = path
        self.sinks = {}
        self.pairs = []
        self.crossings = []
        self.exceptions = []
        self.slack = {}
        if not os.path.isfile(path):
            raise Failure("cannot read %s" % path)
        ended = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind not in FIELDS or len(fields) != FIELDS[kind]:
                    raise Failure("%s:%d: unparsed line: %s" % (path, number, line.strip()[:120]))
                if ended is not None:
                    raise Failure("%s:%d: line after the end" % (path, number))
                try:
                    self.take(kind, fields)
                except ValueError:
                    raise Failure("%s:%d: unparsed value: %s" % (path, number, line.strip()[:120]))
                if kind in NUMBERS and not all(math.isfinite(float(value)) for value in fields[NUMBERS[kind]:]
                                               if value != "none"):
                    raise Failure("%s:%d: a value that is not finite: %s" % (path, number, line.strip()[:120]))
                if kind == "session" and fields[1:4] != [level, mode, corner]:
                    raise Failure("%s holds %s, not %s %s %s" % (path, " ".join(fields[1:4]), level, mode, corner))
                if kind == "end":
                    ended = [int(value) for value in fields[1:]]
        if ended is None:
            raise Failure("%s has no end line, so its session did not finish" % path)
        if ended != [len(self.sinks), len(self.pairs), len(self.crossings)]:
            raise Failure("%s is incomplete: %s counted, %d %d %d read"
                          % (path, ended, len(self.sinks), len(self.pairs), len(self.crossings)))
        for check in ("setup", "hold"):
            if check not in self.slack:
                raise Failure("%s has no %s slack" % (path, check))

    def take(self, kind, fields):
        if kind == "sink":
            name, level, instance, clocks, late, early = fields[1:]
            self.sinks[name] = (level, instance, clocks.split(","), float(late), float(early))
        elif kind == "pair":
            self.pairs.append((fields[1], fields[2]))
        elif kind == "crossing":
            launch, capture, launch_clock, capture_clock, setup, hold = fields[1:]
            self.crossings.append((launch, capture, launch_clock, capture_clock,
                                   slack_value(setup), slack_value(hold)))
        elif kind == "exception":
            touched = fields[3] if fields[3] == "undecided" else int(fields[3])
            self.exceptions.append((int(fields[1]), fields[2], touched))
        elif kind == "slack":
            self.slack[fields[1]] = (float(fields[2]), float(fields[3]), int(fields[4]))


def slack_value(text):
    return None if text == "none" else float(text)


def sink_of(session, name, where):
    if name not in session.sinks:
        raise Failure("%s names %s, which is not a sink" % (where, name))
    return session.sinks[name]


def list_table(title, header, rows):
    lines = [title, "-" * len(title), "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines.extend("     - %s" % cell for cell in row[1:])
    lines.append("")
    return lines


def main():
    arguments = sys.argv[1:]
    if len(arguments) != 3:
        sys.exit(USAGE)
    level, session_dir, report_dir = arguments
    flat = level == "vbc_hub"
    insertion_limit = INSERTION_FLAT if flat else INSERTION_ALONE
    failures = []

    sessions = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(session_dir, "%s_%s_%s.tsv" % (level, mode, corner))
            sessions[mode, corner] = Session(path, level, mode, corner)

    # the same register clock pins in every session
    every_sink = set()
    for session in sessions.values():
        every_sink.update(session.sinks)
    for (mode, corner), session in sessions.items():
        missing = sorted(every_sink - set(session.sinks))
        if missing:
            failures.append("%s %s: %d register clock pins carry no clock (first %s), though other sessions "
                            "clock them" % (mode, corner, len(missing), missing[0]))

    # insertion and spread for each domain at each level
    tree_rows = []
    for (mode, corner), session in sessions.items():
        groups = {}
        for name, (sink_level, instance, clocks, late, early) in session.sinks.items():
            for clock in clocks:
                groups.setdefault((clock, sink_level), []).append((late, name))
                if sink_level != instance:
                    groups.setdefault((clock, instance), []).append((late, name))
        for (clock, group), arrivals in sorted(groups.items()):
            latest = max(arrivals)
            earliest = min(arrivals)
            spread = latest[0] - earliest[0]
            judged_level = group in insertion_limit
            limit = insertion_limit.get(group) if mode == "func" else None
            verdict = "ok"
            if limit is not None and latest[0] > limit:
                verdict = "FAIL"
                failures.append("%s %s %s at %s: insertion %.3f ns at %s, limit %.1f"
                                % (mode, corner, clock, group, latest[0], latest[1], limit))
            if judged_level and spread > SPREAD_LIMIT:
                verdict = "FAIL"
                failures.append("%s %s %s at %s: spread %.3f ns (%s %.3f, %s %.3f), limit %.1f"
                                % (mode, corner, clock, group, spread, earliest[1], earliest[0],
                                   latest[1], latest[0], SPREAD_LIMIT))
            tree_rows.append([mode, corner, clock, group, str(len(arrivals)), "%.3f" % earliest[0],
                              "%.3f" % latest[0], "%.3f" % spread,
                              "%.1f" % limit if limit is not None else "", verdict])

    # launch-to-capture skew of every timed pair within a domain or across a crossing
    skew_rows = []
    for (mode, corner), session in sessions.items():
        worst = {}
        for launch, capture in session.pairs:
            where = "%s %s pair" % (mode, corner)
            _, _, launch_clocks, launch_time, _ = sink_of(session, launch, where)
            _, _, capture_clocks, capture_time, _ = sink_of(session, capture, where)
            skew = capture_time - launch_time
            for launch_clock in launch_clocks:
                for capture_clock in capture_clocks:
                    same = launch_clock == capture_clock
                    crossing = ("clk_core" in (launch_clock, capture_clock)
                                and (launch_clock in DIVIDED or capture_clock in DIVIDED))
                    if not (same or crossing):
                        continue
                    key = (launch_clock, capture_clock)
                    entry = worst.setdefault(key, [0, None])
                    entry[0] += 1
                    if entry[1] is None or abs(skew) > abs(entry[1][0]):
                        entry[1] = (skew, launch, capture)
        for (launch_clock, capture_clock), (count, (skew, launch, capture)) in sorted(worst.items()):
            verdict = "ok"
            if abs(skew) > SKEW_LIMIT:
                verdict = "FAIL"
                failures.append("%s %s %s to %s: skew %.3f ns from %s to %s, limit %.1f"
                                % (mode, corner, launch_clock, capture_clock, skew, launch, capture, SKEW_LIMIT))
            skew_rows.append([mode, corner, "%s to %s" % (launch_clock, capture_clock), str(count),
                              "%.3f" % skew, "``%s``" % launch, "``%s``" % capture, verdict])

    # flat timing
    slack_rows = []
    for (mode, corner), session in sessions.items():
        for check in ("setup", "hold"):
            worst, total, failing = session.slack[check]
            verdict = "ok"
            if worst < 0:
                verdict = "FAIL"
                failures.append("%s %s %s: WNS %.3f ns, TNS %.3f ns, %d endpoints"
                                % (mode, corner, check, worst, total, failing))
            slack_rows.append([mode, corner, check, "%.3f" % worst, "%.3f" % total, str(failing), verdict])

    # crossing report from the functional sessions at both corners
    slow, fast = sessions["func", "slow"], sessions["func", "fast"]
    fast_crossings = {(row[0], row[1], row[2], row[3]): row for row in fast.crossings}
    slow_keys = set((row[0], row[1], row[2], row[3]) for row in slow.crossings)
    if slow_keys != set(fast_crossings):
        failures.append("the slow and fast sessions find different crossing pairs (%d against %d)"
                        % (len(slow_keys), len(fast_crossings)))
    crossing_rows = []
    for launch, capture, launch_clock, capture_clock, setup, hold in slow.crossings:
        key = (launch, capture, launch_clock, capture_clock)
        if key not in fast_crossings:
            continue
        fast_setup, fast_hold = fast_crossings[key][4:6]
        if None in (setup, hold, fast_setup, fast_hold):
            failures.append("crossing from %s to %s has no timed setup or hold path at one corner"
                            % (launch, capture))
            continue
        times = []
        for session in (slow, fast):
            times.append(sink_of(session, launch, "crossing")[3])
            times.append(sink_of(session, capture, "crossing")[3])
        crossing_rows.append({
            "launch": launch, "capture": capture, "launch_clock": launch_clock, "capture_clock": capture_clock,
            "level": slow.sinks[capture][1],
            "launch_slow": times[0], "capture_slow": times[1], "launch_fast": times[2], "capture_fast": times[3],
            "setup_slow": setup, "hold_slow": hold, "setup_fast": fast_setup, "hold_fast": fast_hold})

    os.makedirs(report_dir, exist_ok=True)
    tsv_path = os.path.join(report_dir, "crossings_%s.tsv" % level)
    columns = ["launch", "capture", "launch_clock", "capture_clock", "level", "launch_slow", "capture_slow",
               "setup_slow", "hold_slow", "launch_fast", "capture_fast", "setup_fast", "hold_fast"]
    with open(tsv_path, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(columns)
        for row in sorted(crossing_rows, key=lambda row: min(row["setup_slow"], row["hold_slow"],
                                                              row["setup_fast"], row["hold_fast"])):
            writer.writerow([row[column] if isinstance(row[column], str) else "%.3f" % row[column]
                             for column in columns])

    summary = {}
    for row in crossing_rows:
        key = (row["launch_clock"], row["capture_clock"], row["level"])
        entry = summary.setdefault(key, {"count": 0})
        entry["count"] += 1
        for column in ("setup_slow", "hold_slow", "setup_fast", "hold_fast"):
            entry[column] = min(entry.get(column, row[column]), row[column])
        for corner in CORNERS:
            skew = row["capture_" + corner] - row["launch_" + corner]
            if abs(skew) > abs(entry.get("skew_" + corner, 0.0)):
                entry["skew_" + corner] = skew
    summary_rows = []
    for (launch_clock, capture_clock, group), entry in sorted(summary.items()):
        summary_rows.append(["%s to %s" % (launch_clock, capture_clock), group, str(entry["count"])]
                            + ["%.3f" % entry.get(column, 0.0) for column in
                               ("skew_slow", "setup_slow", "hold_slow", "skew_fast", "setup_fast", "hold_fast")])
    worst_rows = []
    for row in sorted(crossing_rows, key=lambda row: min(row["setup_slow"], row["hold_slow"],
                                                          row["setup_fast"], row["hold_fast"]))[:20]:
        worst_rows.append(["``%s``" % row["launch"], "``%s``" % row["capture"],
                           "%s to %s" % (row["launch_clock"], row["capture_clock"]),
                           "%.3f / %.3f" % (row["launch_slow"], row["capture_slow"]),
                           "%.3f / %.3f" % (row["setup_slow"], row["hold_slow"]),
                           "%.3f / %.3f" % (row["launch_fast"], row["capture_fast"]),
                           "%.3f / %.3f" % (row["setup_fast"], row["hold_fast"])])

    design = "the flat design" if flat else "the partition alone, from its own clock ports"
    title = "Clock crossings of %s" % level
    lines = [title, "=" * len(title), ""]
    lines.append("Every timed register pair between clk_core and a divided clock in %s, with the clock "
                 "arrival at both registers and the slack of the pair at the slow and fast corners in "
                 "functional mode. %s The skew is the capture arrival less the launch arrival. The full "
                 "list is in ``%s``, worst slack first." % (design, ARRIVALS, os.path.basename(tsv_path)))
    lines.append("")
    lines += list_table("Summary", ["Clocks", "Level", "Pairs", "Worst skew slow", "Setup slow", "Hold slow",
                                    "Worst skew fast", "Setup fast", "Hold fast"], summary_rows)
    lines += list_table("Worst pairs", ["Launch", "Capture", "Clocks", "Insertion slow (launch / capture)",
                                        "Slack slow (setup / hold)", "Insertion fast (launch / capture)",
                                        "Slack fast (setup / hold)"], worst_rows)
    with open(os.path.join(report_dir, "crossings_%s.rst" % level), "w") as handle:
        handle.write("\n".join(lines))

    title = "Clock tree of %s" % level
    lines = [title, "=" * len(title), ""]
    lines.append("Clock arrivals at every register and memory clock pin of %s. %s The latest arrival is "
                 "judged as insertion in functional mode. The spread is the latest less the earliest arrival "
                 "of one clock at one level, and the pair skew is the capture arrival less the launch arrival."
                 % (design, ARRIVALS))
    lines.append("")
    lines += list_table("Insertion and spread", ["Mode", "Corner", "Clock", "Level", "Sinks", "Earliest",
                                                 "Latest", "Spread", "Insertion limit", "Result"], tree_rows)
    lines += list_table("Register pair skew", ["Mode", "Corner", "Clocks", "Pairs", "Worst skew", "Launch",
                                              "Capture", "Result"], skew_rows)
    lines += list_table("Timing", ["Mode", "Corner", "Check", "WNS", "TNS", "Failing endpoints", "Result"],
                        slack_rows)
    with open(os.path.join(report_dir, "clocks_%s.rst" % level), "w") as handle:
        handle.write("\n".join(lines))

    for row in tree_rows:
        print("%-5s %-4s %-9s %-9s %6s sinks  %s .. %s ns  spread %s  limit %-4s %s" % tuple(row))
    for row in skew_rows:
        print("%-5s %-4s %-22s %7s pairs  worst skew %s ns  %s" % (row[0], row[1], row[2], row[3], row[4], row[7]))
    for row in slack_rows:
        print("%-5s %-4s %-5s WNS %s ns  TNS %s ns  %s endpoints  %s" % tuple(row))
    for row in summary_rows:
        print("crossing %-22s %-9s %6s pairs  slow skew %s setup %s hold %s  fast skew %s setup %s hold %s"
              % tuple(row))
    print("reports: %s" % ", ".join(os.path.join(report_dir, name % level) for name in
                                    ("clocks_%s.rst", "crossings_%s.rst", "crossings_%s.tsv")))
    for failure in failures:
        print("FAIL %s" % failure)
    print("clock_report: %s, %d failures" % ("FAIL" if failures else "PASS", len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print("clock_report: FAIL, %s" % failure)
        sys.exit(1)
