#!/usr/bin/env python3
"""Hold the frozen exceptions of an ECO sign-off configuration to the cells that its patch removes.

usage: eco_frozen_list.py PATCH.tcl CONFIG.toml [--write]

The configuration's [frozen] except list must name exactly the cells that the patch removes.
With --write the list is written into the configuration in place of the one there.
"""
import argparse
import re
import sys
import tomllib


def removed_cells(patch):
    names = []
    for line in open(patch):
        match = re.fullmatch(r"eco_remove_cell \{(.*)\}\s*", line)
        if match:
            names.append(match.group(1).replace("\\[", "[").replace("\\]", "]"))
    return sorted(names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch")
    parser.add_argument("config")
    parser.add_argument("--write", action="store_true")
    args = parser.parse_args()
    removed = removed_cells(args.patch)
    if not removed:
        sys.exit("eco_frozen_list: %s removes no cell" % args.patch)

    if args.write:
        text = open(args.config).read()
        lines = ["except = ["]
        for start in range(0, len(removed), 8):
            lines.append("  " + ", ".join('"%s"' % name for name in removed[start:start + 8]) + ",")
        lines.append("]")
        block = "\n".join(lines)
        if re.search(r"(?ms)^except = \[.*?^\]", text):
            text = re.sub(r"(?ms)^except = \[.*?^\]", lambda _: block, text)
        else:
            text = re.sub(r"(?m)^(keep = .*)$", lambda match: match.group(1) + "\n" + block, text, count=1)
        open(args.config, "w").write(text)

    listed = sorted(tomllib.load(open(args.config, "rb")).get("frozen", {}).get("except", []))
    if listed != removed:
        missing = sorted(set(removed) - set(listed))
        extra = sorted(set(listed) - set(removed))
        print("ECO FROZEN LIST FAIL: %s: %d removed cells not listed %s, %d listed cells not removed %s" % (
            args.config, len(missing), missing[:5], len(extra), extra[:5]))
        return 1
    print("eco_frozen_list: %s lists the %d cells that %s removes" % (args.config, len(removed), args.patch))
    return 0


if __name__ == "__main__":
    sys.exit(main())
