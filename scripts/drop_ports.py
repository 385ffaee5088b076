#!/usr/bin/env python3
import re
import sys

USAGE = 'usage: drop_ports.py NETLIST OUTPUT PORT...'


def drop_ports(text, ports):
    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
    if header is None:
        raise SystemExit("drop_ports: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit("drop_ports: no port " + " ".join(missing))
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            raise SystemExit("drop_ports: " + port + " is not declared as an output")
    return text


def main():
    if len(sys.argv) < 4:
        raise SystemExit(USAGE)
    netlist, output = sys.argv[1:3]
    with open(netlist) as handle:
        text = handle.read()
    with open(output, "w") as handle:
        handle.write(drop_ports(text, sys.argv[3:]))


if __name__ == "__main__":
    main()
