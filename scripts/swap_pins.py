#!/usr/bin/env python3
import argparse
import re

CELL = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUTS = ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO")
PASSING = re.compile(r"sg13g2_(buf|inv|dlygate)")
FLOPS = "sg13g2_sdf"
GATES = "sg13g2_slgcp"


class Netlist:
    def __init__(self, text):
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for match in CELL.finditer(text):
            name = match.group(2).strip()
            pins = dict(PIN.findall(match.group(3)))
            self.cells[name] = (match.group(1), pins)
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = name
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def source(self, net):
        """The cell that drives a net, past buffers, inverters and delay cells."""
        for _ in range(64):
            name = self.driver.get(net)
            if name is None or not PASSING.match(self.cells[name][0]):
                return name
            net = self.cells[name][1]["A"]
        return None

    def ends(self, net):
        """The pins that a net reaches, past buffers, inverters and delay cells."""
        found = []
        nets = [net]
        while nets:
            following = []
            for current in nets:
                for name, pin in self.loads.get(current, []):
                    master, pins = self.cells[name]
                    if PASSING.match(master):
                        following += [pins[output] for output in OUTPUTS if output in pins]
                    else:
                        found.append((name, pin))
            nets = following
        return found

    def gated_flop(self, name):
        master, pins = self.cells.get(name, ("", {}))
        if not master.startswith(FLOPS):
            return False
        source = self.source(pins.get("CLK"))
        return source is not None and self.cells[source][0].startswith(GATES)

    def outside_gates(self, name):
        """A cell that reads no register behind a clock gate and loads only data pins of others."""
        _, pins = self.cells[name]
        if any(self.gated_flop(self.source(net)) for pin, net in pins.items() if pin not in OUTPUTS):
            return False
        outputs = [pins[pin] for pin in OUTPUTS if pin in pins]
        if len(outputs) != 1:
            return False
        ends = self.ends(outputs[0])
        return bool(ends) and all(self.cells[end][0].startswith(FLOPS) and pin == "D" and not self.gated_flop(end)
                                  for end, pin in ends)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cell", default="sg13g2_mux2_1")
    parser.add_argument("--pins", nargs=2, default=["A0", "A1"])
    parser.add_argument("--instance")
    parser.add_argument("--outside-gates", action="store_true",
                        help="take a cell whose inputs and loads are registers outside the clock gates")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # The equivalence checker leaves registers behind a clock gate unpaired, so a swap among
    # them may never be told apart.
    netlist = Netlist(text) if args.outside_gates else None
    pattern = re.compile(r"^\s*" + re.escape(args.cell) + r"\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        name = match.group(1).strip()
        if args.instance is not None and name != args.instance:
            continue
        if netlist is None or netlist.outside_gates(name):
            break
    else:
        raise SystemExit(f"swap_pins: no instance of {args.cell} to change")

    body = match.group(2)
    first, second = args.pins
    nets = dict(PIN.findall(body))
    if first not in nets or second not in nets or nets[first] == nets[second]:
        raise SystemExit(f"swap_pins: {name} has no two different nets on {first} and {second}")

    # An escaped name ends at white space, which must stay ahead of the closing parenthesis.
    def swap(pin):
        other = nets[second if pin.group(1) == first else first]
        return f".{pin.group(1)}({other} )" if other.startswith("\\") else f".{pin.group(1)}({other})"

    body = re.sub(r"\.(" + first + "|" + second + r")\s*\(\s*[^()]*?\s*\)", swap, body)
    text = text[:match.start(2)] + body + text[match.end(2):]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"swap_pins: {name} ({args.cell}) now has {first}={nets[second]} and {second}={nets[first]}")


if __name__ == "__main__":
    main()
