#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")


def instances(text):
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)))
        yield match, match.group(1), match.group(2), pins


def remove_reset(text, port):
    """Tie high the reset of the register behind an output port."""
    nets = {port}
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        if left == port:
            nets.add(right)
    for match, master, name, pins in instances(text):
        if "RESET_B" in pins and pins.get("Q") in nets:
            body = match.group(0)
            broken = re.sub(r"\.RESET_B\s*\(\s*[^()]*?\s*\)", ".RESET_B(1'b1)", body)
            print("reset known: reset of %s (%s behind %s) tied high" % (name, master, port))
            return text[:match.start()] + broken + text[match.end():]
    sys.exit("reset known: no register with a reset drives %s" % port)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--break-reset", help="output port whose register loses its reset")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)

    netlists = [os.path.abspath(path) for path in args.netlist]
    if args.break_reset:
        with open(netlists[0]) as handle:
            text = handle.read()
        broken = os.path.join(args.work, "broken_" + os.path.basename(netlists[0]))
        with open(broken, "w") as handle:
            handle.write(remove_reset(text, args.break_reset))
        netlists[0] = broken

    masters = set()
    for path in netlists:
        with open(path) as handle:
            masters |= set(re.findall(r"\b(RM_IHPSG13_\w+)\s", handle.read()))
    files = [os.path.join(KIT, "sg13g2_stdcell", "verilog", name) for name in ("sg13g2_udp.v", "sg13g2_stdcell.v")]
    if masters:
        files.append(os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    files += [os.path.join(KIT, "sg13g2_sram", "verilog", master + ".v") for master in sorted(masters)]
    files += netlists + [os.path.join(ROOT, "tests", "scan", "reset_known_tb.sv")]
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        sys.exit("reset known: missing %s" % ", ".join(missing))
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("+incdir+%s\n" % os.path.join(ROOT, "tests", "common"))
        handle.write("\n".join(files) + "\n")

    command = shlex.split(args.simulator) + ["-f", file_list, "--top", "reset_known_tb", "--seed", str(args.seed)]
    run = subprocess.run(command, capture_output=True, text=True, cwd=args.work)
    with open(os.path.join(args.work, "run.log"), "w") as log:
        log.write(" ".join(command) + "\n" + run.stdout + run.stderr)
    lines = [line for line in (run.stdout + run.stderr).splitlines() if "RESET KNOWN" in line or "after reset" in line]
    print("\n".join(lines) if lines else (run.stdout + run.stderr)[-3000:])
    if run.returncode != 0 or not any("RESET KNOWN PASS" in line for line in lines):
        sys.exit(1)


if __name__ == "__main__":
    main()
