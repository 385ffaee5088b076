#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIGN_OFF_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
RECORD_PERCENT = 2.0
LINE = re.compile(r"handoff_check: (setup|hold) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)")


def modes(toml_path):
    with open(toml_path, "rb") as handle:
        return [entry["name"] for entry in tomllib.load(handle).get("mode", [])]


def handoff_sdc(folder, level, mode, corner):
    for name in (f"{level}.{mode}.{corner}.sdc", f"{level}.{mode}.sdc"):
        if (folder / name).is_file():
            return folder / name
    return None


def stale_inputs(report):
    stale = []
    for path, digest in report.get("inputs", {}).items():
        if not path.startswith(("build/", "constraints/")):
            continue
        file = ROOT / path
        if not file.is_file() or hashlib.sha256(file.read_bytes()).hexdigest() != digest:
            stale.append(path)
    return stale


def session(case, arguments):
    level, mode, corner, sdc = case
    stem = Path(arguments.work) / f"{level}_{mode}_{corner}"
    environment = dict(os.environ, LEVEL=level, CORNER=corner, HANDOFF_SDC=str(sdc), REPORT=str(stem),
                       PARTITION_NETLIST=str(arguments.netlists.get("ring_conc", f"{arguments.build}/ring_conc/final.v")),
                       PARTITION_SPEF=f"{arguments.measure}/ring_conc/{corner}.spef",
                       TOP_NETLIST=str(arguments.netlists.get("vbc_hub", f"{arguments.build}/vbc_hub/final.v")),
                       TOP_SPEF=f"{arguments.measure}/vbc_hub/{corner}.spef")
    try:
        with open(f"{stem}.log", "w") as handle:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts/handoff_check.tcl")],
                                    cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return None, f"session timed out after {arguments.timeout} s ({stem}.log)"
    lines = Path(f"{stem}.log").read_text().splitlines()
    found = {}
    for line in lines:
        match = LINE.fullmatch(line.strip())
        if match:
            found[match.group(1)] = (float(match.group(2)), float(match.group(3)), match.group(4), float(match.group(5)))
    errors = [line for line in lines if "FAIL" in line or line.startswith("Error")]
    if result.returncode != 0 or errors or "handoff_check: done" not in lines or len(found) != 2:
        return None, f"session failed with exit code {result.returncode} ({stem}.log): {' '.join(errors)[:200]}"
    return found, None


def main():
    parser = argparse.ArgumentParser(description="hand-off SDC against sign-off's slacks in plain OpenSTA sessions")
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--build", default="build")
    parser.add_argument("--measure", default="build/measure")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--toml", action="append", default=[], metavar="LEVEL=FILE",
                        help="sign-off configuration whose modes are timed (signoff/LEVEL.toml by default)")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--work", default="build/handoff/work/check")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    for name in ("handoff", "build", "measure", "work"):
        setattr(arguments, name, Path(getattr(arguments, name)).resolve())
    arguments.work.mkdir(parents=True, exist_ok=True)
    report_paths = dict(item.split("=", 1) for item in arguments.report)
    toml_paths = dict(item.split("=", 1) for item in arguments.toml)
    arguments.netlists = {level: Path(path).resolve() for level, path in (item.split("=", 1) for item in arguments.netlist)}

    failures = []
    sources = []
    figures = {}
    cases = []
    for level in arguments.levels:
        report_path = Path(report_paths.get(level, f"build/signoff/{level}/report.json"))
        if not report_path.is_file():
            failures.append(f"{level}: no sign-off report {report_path}")
            continue
        report = json.loads(report_path.read_text())
        stale = stale_inputs(report)
        if stale:
            failures.append(f"{level}: {report_path} was made from other files than these: {', '.join(stale)}")
        figures[level] = report.get("figures", {})
        sources.append(f"{level}: sign-off figures from {report_path}, verdict {report.get('verdict')}")
        toml_path = toml_paths.get(level, f"signoff/{level}.toml")
        level_modes = modes(ROOT / toml_path)
        if not level_modes:
            failures.append(f"{level}: {toml_path} has no [[mode]] entry")
        for mode in level_modes:
            for corner in arguments.corners:
                sdc = handoff_sdc(Path(arguments.handoff) / level, level, mode, corner)
                cases.append((level, mode, corner, sdc))

    runnable = [case for case in cases if case[3] is not None]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = dict(zip(runnable, pool.map(lambda case: session(case, arguments), runnable)))

    rows = []
    for case in cases:
        level, mode, corner, sdc = case
        if sdc is None:
            failures.append(f"{level} {mode} {corner}: no hand-off SDC")
            continue
        found, error = results[case]
        if error:
            failures.append(f"{level} {mode} {corner}: {error}")
            continue
        for check in ("setup", "hold"):
            slack, every, clock, period = found[check]
            key = f"{check}_slack_{mode}_{SIGN_OFF_CORNERS[corner]}_ns"
            tolerance = RECORD_PERCENT / 100 * period
            signed = figures.get(level, {}).get(key)
            if signed is None:
                verdict = "no figure"
                failures.append(f"{level} {mode} {corner} {check}: sign-off report has no {key}")
                difference = None
            else:
                difference = slack - signed
                verdict = "pass" if abs(difference) <= tolerance else "FAIL"
                if verdict == "FAIL":
                    failures.append(f"{level} {mode} {corner} {check}: {slack:.4f} ns against sign-off's {signed:.4f} ns, "
                                    f"more than {tolerance:.4f} ns apart")
            rows.append([level, mode, corner, check, sdc.name, f"{slack:.4f}",
                         "-" if signed is None else f"{signed:.4f}",
                         "-" if difference is None else f"{difference:+.4f}",
                         f"{tolerance:.4f} ({clock})", verdict, f"{every:.4f}"])

    header = ["level", "mode", "corner", "check", "hand-off SDC", "hand-off (ns)", "sign-off (ns)",
              "difference", "tolerance", "result", "flat (ns)"]
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [header, ["-" * width for width in widths]] + rows]
    lines.append("flat: worst slack of every path; at the top the compared figure leaves out paths inside one partition copy")
    lines += sources
    if not rows:
        failures.append("no figure was compared")
    lines += [f"handoff_check: FAIL, {failure}" for failure in failures]
    if not failures:
        lines.append(f"handoff_check: PASS, {len(rows)} figures within {RECORD_PERCENT:g}% of the path clock's period")
    print("\n".join(lines))
    (Path(arguments.work) / "table.txt").write_text("\n".join(lines) + "\n")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
