#!/usr/bin/env python3
"""Take units synthesized apart into the level's netlist, in place of their instances.

Usage: merge_netlist.py LEVEL.v OUTPUT.v INSTANCE=UNIT.v [INSTANCE=UNIT.v ...]
"""
import re
import sys

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def statements(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, re.S)
    if not module or text.count("endmodule") != 1:
        sys.exit("merge_netlist: expected exactly one module")
    body = module.group(1)
    return [part.strip() for part in body.split(";") if part.strip()]


def bit_name(name, index=None):
    name = name.strip()
    return name if index is None else f"{name}[{index}]"


def parse_ports(parts):
    widths = {}
    directions = {}
    for part in parts:
        match = re.match(r"^(input|output|wire)\s*(?:\[(\d+):(\d+)\])?\s*(" + IDENTIFIER + r")\s*$", part)
        if not match:
            continue
        kind, high, low, name = match.groups()
        name = name.strip()
        if kind != "wire":
            directions[name] = kind
            widths[name] = (int(high), int(low)) if high is not None else None
    return directions, widths


def expand(expression, widths):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        inner = expression[1:-1]
        bits = []
        for item in split_top(inner):
            bits.extend(expand(item, widths))
        return bits
    match = re.match(r"^(\d+)'b([01xz]+)$", expression)
    if match:
        return [f"1'b{bit}" for bit in match.group(2)]
    match = re.match(r"^(" + IDENTIFIER + r")\s*\[\s*(\d+)\s*\]$", expression)
    if match:
        return [bit_name(match.group(1), match.group(2))]
    name = expression.strip()
    if name in widths and widths[name] is not None:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [bit_name(name, i) for i in range(high, low + step, step)]
    return [name]


def split_top(text):
    items, depth, current = [], 0, ""
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current += text[index:end + 1]
            index = end + 1
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            items.append(current.strip())
            current = ""
        else:
            current += char
        index += 1
    if current.strip():
        items.append(current.strip())
    return items


def parse_instance(part):
    match = re.match(r"^(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)$", part, re.S)
    if not match:
        return None
    cell, name, pins = match.groups()
    connections = []
    for item in split_top(pins):
        pin = re.match(r"^\.(\w+)\s*\((.*)\)$", item.strip(), re.S)
        if not pin:
            sys.exit(f"merge_netlist: cannot read the connection {item[:80]} of {name}")
        connections.append((pin.group(1), pin.group(2).strip()))
    return cell, name.strip(), connections


def escaped(name):
    return "\\" + name + " "


def unit_name(instance, name):
    """A unit's own name in the level, as flat synthesis of the whole would give it.

    Numbered cells and nets of synthesis get a plain number of their own, so that only
    registers, gates and the unit's own instances carry the unit's path and fall under
    the floorplan's patterns for the unit."""
    plain = name[1:] if name.startswith("\\") else name
    numbered = re.match(r"^_(\d+)_$", plain)
    if numbered:
        return f"_{instance}_{numbered.group(1)}_"
    return escaped(f"{instance}.{plain}")


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    level_parts = statements(open(sys.argv[1]).read())
    _, level_widths = parse_ports(level_parts)
    wire_widths = {}
    for part in level_parts:
        match = re.match(r"^wire\s*\[(\d+):(\d+)\]\s*(" + IDENTIFIER + r")\s*$", part)
        if match:
            wire_widths[match.group(3).strip()] = (int(match.group(1)), int(match.group(2)))
    level_widths.update(wire_widths)

    units = {}
    for argument in sys.argv[3:]:
        instance, path = argument.split("=", 1)
        units[instance] = path

    header = None
    kept = []
    added_wires = []
    added_cells = []
    merged = set()
    for part in level_parts:
        instance = parse_instance(part) if not re.match(r"^(input|output|wire|assign)\b", part) else None
        if instance is None or instance[1] not in units:
            if header is None and not re.match(r"^(input|output|wire|assign)\b", part) and instance is None:
                header = part
            else:
                kept.append(part)
            continue
        cell, name, connections = instance
        unit_parts = statements(open(units[name]).read())
        unit_header = unit_parts[0]
        if not unit_header.startswith(cell):
            sys.exit(f"merge_netlist: {units[name]} holds no module {cell}")
        directions, widths = parse_ports(unit_parts)

        # each port bit of the unit stands for the level's net on that bit
        port_nets = {}
        connected = dict(connections)
        for port, width in widths.items():
            if port not in connected:
                sys.exit(f"merge_netlist: port {port} of {name} is not connected in the level")
            bits = expand(connected[port], level_widths)
            expected = 1 if width is None else abs(width[0] - width[1]) + 1
            if len(bits) != expected:
                sys.exit(f"merge_netlist: port {port} of {name} has {expected} bits and {len(bits)} connections")
            if width is None:
                port_nets[port] = bits[0]
            else:
                high, low = width
                step = -1 if high >= low else 1
                for bit, net in zip(range(high, low + step, step), bits):
                    port_nets[bit_name(port, bit)] = net

        def rename(net):
            net = net.strip()
            if re.match(r"^\d+'b[01]$", net):
                return net
            match = re.match(r"^(" + IDENTIFIER + r")\s*\[\s*(\d+)\s*\]$", net)
            if match and match.group(1).strip() in widths:
                key = bit_name(match.group(1), match.group(2))
                return port_nets[key]
            if net in port_nets:
                return port_nets[net]
            return unit_name(name, net)

        for part_unit in unit_parts[1:]:
            if re.match(r"^(input|output)\b", part_unit):
                continue
            wire = re.match(r"^wire\s*(?:\[(\d+):(\d+)\])?\s*(" + IDENTIFIER + r")\s*$", part_unit)
            if wire:
                high, low, wire_name = wire.groups()
                wire_name = wire_name.strip()
                if wire_name in widths:
                    continue
                range_text = f" [{high}:{low}]" if high is not None else ""
                added_wires.append(f"wire{range_text} {unit_name(name, wire_name)}")
                continue
            if part_unit.startswith("assign"):
                sys.exit(f"merge_netlist: {units[name]} holds an assign, which is not taken in")
            unit_instance = parse_instance(part_unit)
            if unit_instance is None:
                sys.exit(f"merge_netlist: cannot read {part_unit[:80]} in {units[name]}")
            unit_cell, cell_name, unit_connections = unit_instance
            pins = []
            for pin, net in unit_connections:
                if net.startswith("{"):
                    bits = [rename(bit) for bit in split_top(net[1:-1])]
                    pins.append(f".{pin}({{ {', '.join(bits)} }})")
                elif net == "":
                    pins.append(f".{pin}()")
                else:
                    pins.append(f".{pin}({rename(net)})")
            added_cells.append(f"{unit_cell} {unit_name(name, cell_name)}(\n    " + ",\n    ".join(pins) + "\n  )")
        merged.add(name)

    missing = set(units) - merged
    if missing:
        sys.exit(f"merge_netlist: no instance {', '.join(sorted(missing))} in {sys.argv[1]}")
    with open(sys.argv[2], "w") as output:
        output.write("module " + header + ";\n")
        for part in kept:
            if re.match(r"^(input|output|wire)\b", part):
                output.write(f"  {part};\n")
        for wire in added_wires:
            output.write(f"  {wire};\n")
        for part in kept:
            if not re.match(r"^(input|output|wire)\b", part):
                output.write(f"  {part};\n")
        for cell in added_cells:
            output.write(f"  {cell};\n")
        output.write("endmodule\n")
    print(f"merge_netlist: {len(merged)} units, {len(added_cells)} cells taken in")


if __name__ == "__main__":
    main()
