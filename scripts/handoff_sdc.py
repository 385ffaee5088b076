#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import textwrap
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = {
    "slow": "slow corner (1.08 V, 125 C)",
    "typ": "typical corner (1.20 V, 25 C)",
    "fast": "fast corner (1.32 V, -40 C)",
}
SOURCE = re.compile(r"^[ \t]*source[ \t]+(\S+)[ \t]*\n", re.M)
TREE_SWITCH = re.compile(
    r"^if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n(.*?)\n\}[ \t]*\n", re.M | re.S)
ARRIVAL_CALL = re.compile(r"\[(at_mean_arrival|mean_clock_arrival)[ \t]+([A-Za-z0-9_]+)\]")
HELPER_NAMES = re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival::|clock_tree_built|SIGNOFF_\w+)")


def fail(message):
    print(f"handoff_sdc: FAIL, {message}")
    sys.exit(1)


def git(*arguments):
    result = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def helper_folder():
    command = shutil.which("signoff")
    if command is None:
        fail("the signoff command is not installed, so its SDC procedures cannot be resolved")
    return Path(command).resolve().parent.parent


def modes(toml_path):
    with open(toml_path, "rb") as handle:
        config = tomllib.load(handle)
    entries = config.get("mode")
    if not entries:
        fail(f"{toml_path} has no [[mode]] entry")
    found = []
    for entry in entries:
        if entry.get("vars"):
            fail(f"mode {entry['name']} sets vars, which a plain session would not have")
        found.append((entry["name"], entry["sdc"]))
    return found


def plain_text(path, helpers):
    text = (ROOT / path).read_text()
    for match in SOURCE.finditer(text):
        sourced = Path(match.group(1))
        if not sourced.is_absolute() or helpers not in sourced.resolve().parents:
            fail(f"{path} sources {sourced}, which the hand-off does not carry")
    text = SOURCE.sub("", text)
    text = TREE_SWITCH.sub(lambda match: textwrap.dedent(match.group(1)) + "\n", text)
    return text


def code_lines(text):
    return "\n".join(line for line in text.split("\n") if not line.lstrip().startswith("#"))


def resolve(level, mode, corner, files, clocks, work, environment):
    log = work / f"{level}_{mode}_{corner}.log"
    session_environment = dict(os.environ, LEVEL=level, CORNER=corner,
                               SDC_FILES=" ".join(files), CLOCKS=" ".join(clocks), **environment[corner])
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts/handoff_sdc.tcl")],
                                cwd=ROOT, env=session_environment, stdout=handle, stderr=subprocess.STDOUT)
    lines = log.read_text().splitlines()
    failed = [line for line in lines if line.startswith("handoff_sdc: FAIL")]
    if result.returncode != 0 or failed or "handoff_sdc: done" not in lines:
        return corner, None, f"session at {corner} failed, see {log}: {' '.join(failed)}"
    values = {}
    for line in lines:
        match = re.fullmatch(r"handoff_sdc: (reference|mean) (\S+) (.+)", line)
        if match:
            values[("at_mean_arrival" if match.group(1) == "reference" else "mean_clock_arrival",
                    match.group(2))] = match.group(3)
    return corner, values, None


def main():
    parser = argparse.ArgumentParser(description="hand-off SDC of every mode in signoff/LEVEL.toml")
    parser.add_argument("level")
    parser.add_argument("output")
    parser.add_argument("--work", required=True)
    parser.add_argument("--toml")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL:CORNER=FILE")
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()

    level = arguments.level
    toml_path = arguments.toml or f"signoff/{level}.toml"
    netlists = dict(item.split("=", 1) for item in arguments.netlist)
    spefs = dict(item.split("=", 1) for item in arguments.spef)
    helpers = helper_folder()
    output = Path(arguments.output)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    output.mkdir(parents=True, exist_ok=True)

    commit = git("rev-parse", "HEAD").strip()
    changed = git("status", "--porcelain").strip()
    state = "" if not changed else ", work tree not clean"

    environment = {}
    for corner in CORNERS:
        try:
            environment[corner] = {
                "PARTITION_NETLIST": netlists["ring_conc"],
                "TOP_NETLIST": netlists.get("vbc_hub", ""),
                "PARTITION_SPEF": spefs[f"ring_conc:{corner}"],
                "TOP_SPEF": spefs.get(f"vbc_hub:{corner}", ""),
            }
        except KeyError as missing:
            fail(f"no --netlist or --spef given for {missing}")

    for old in output.glob(f"{level}.*.sdc"):
        old.unlink()

    written = []
    for mode, files in modes(toml_path):
        text = "".join(plain_text(path, helpers) for path in files)
        calls = sorted(set(ARRIVAL_CALL.findall(text)))
        bodies = {}
        if calls:
            clocks = sorted({clock for _, clock in calls})
            with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
                results = list(pool.map(lambda corner: resolve(level, mode, corner, files, clocks, work, environment),
                                        CORNERS))
            for corner, values, error in results:
                if error:
                    fail(error)
                for call in calls:
                    if call not in values:
                        fail(f"the {corner} session gave no value for {' '.join(call)}")

                def substitute(match, values=values):
                    value = values[(match.group(1), match.group(2))]
                    if match.group(1) == "mean_clock_arrival":
                        return value
                    return f"[list -clock {match.group(2)} -reference_pin [get_pins {{{value}}}]]"

                bodies[corner] = ARRIVAL_CALL.sub(substitute, text)
        else:
            bodies = {corner: text for corner in CORNERS}

        for corner, body in bodies.items():
            left = HELPER_NAMES.search(code_lines(body))
            if left:
                fail(f"{' '.join(files)} still names {left.group(1)} after resolution")

        source_names = ", ".join(files)
        first = f"# generated by make handoff (scripts/handoff_sdc.py) at commit {commit}{state}, from {source_names}\n"
        closing = ("\n# analysis\n"
                   "# Sign-off times on-chip variation with the derates above, so the mode is set here for timers\n"
                   "# that default to another.\n"
                   "set_operating_conditions -analysis_type on_chip_variation\n")
        if len(set(bodies.values())) == 1:
            target = output / f"{level}.{mode}.sdc"
            target.write_text(first + "# for every corner, clocks propagated\n\n" + bodies["slow"] + closing)
            written.append(target)
        else:
            for corner, body in bodies.items():
                target = output / f"{level}.{mode}.{corner}.sdc"
                second = (f"# for the {CORNERS[corner]} only, clocks propagated. Each reference pin is the register\n"
                          f"# nearest the mean clock arrival at this corner.\n\n")
                target.write_text(first + second + body + closing)
                written.append(target)

    (work / "sdc.list").write_text("".join(f"{path.name}\n" for path in written))
    for path in written:
        print(f"handoff_sdc: wrote {path}")


if __name__ == "__main__":
    main()
