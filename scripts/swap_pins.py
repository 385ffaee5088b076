#!/usr/bin/env python3
import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cell", default="sg13g2_mux2_1")
    parser.add_argument("--pins", nargs=2, default=["A0", "A1"])
    parser.add_argument("--instance")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    pattern = re.compile(r"^\s*" + re.escape(args.cell) + r"\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        name = match.group(1).strip()
        if args.instance is None or name == args.instance:
            break
    else:
        raise SystemExit(f"swap_pins: no instance of {args.cell} to change")

    body = match.group(2)
    first, second = args.pins
    nets = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
    if first not in nets or second not in nets or nets[first] == nets[second]:
        raise SystemExit(f"swap_pins: {name} has no two different nets on {first} and {second}")

    def swap(pin):
        other = second if pin.group(1) == first else first
        return f".{pin.group(1)}({nets[other]})"

    body = re.sub(r"\.(" + first + "|" + second + r")\s*\(\s*[^()]*?\s*\)", swap, body)
    text = text[:match.start(2)] + body + text[match.end(2):]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"swap_pins: {name} ({args.cell}) now has {first}={nets[second]} and {second}={nets[first]}")


if __name__ == "__main__":
    main()
