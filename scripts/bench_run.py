#!/usr/bin/env python3
"""Run the testbench once and judge it as sign-off does.

usage: bench_run.py --simulator "COMMAND" --log FILE [--timeout SECONDS] PLUSARG...

A run passes when its last BENCH line is BENCH PASS and no line says BENCH FAIL. A crash,
a time-out or a run that prints no verdict fails.
"""
import argparse
import pathlib
import shlex
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("plusargs", nargs="*")
    args = parser.parse_args()

    log = pathlib.Path(args.log)
    log.parent.mkdir(parents=True, exist_ok=True)
    command = shlex.split(args.simulator) + args.plusargs
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        code = None
    log.write_text(" ".join(command) + "\n" + output)

    verdicts = [line.strip() for line in output.splitlines() if line.startswith("BENCH")]
    failures = [line for line in verdicts if line.startswith("BENCH FAIL")]
    name = " ".join(args.plusargs)
    if code is None:
        print(f"BENCH RUN FAIL {name}: no end within {args.timeout} s ({log})")
        return 1
    if code != 0:
        print(f"BENCH RUN FAIL {name}: exit {code} ({log})")
        return 1
    if failures or not verdicts or verdicts[-1] != "BENCH PASS":
        print(f"BENCH RUN FAIL {name}: {len(failures)} failure lines ({log})")
        for line in failures[:12]:
            print("  " + line)
        return 1
    print(f"BENCH RUN PASS {name} ({log})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
