#!/usr/bin/env python3
"""Functional ECO patch between a routed netlist and the resynthesized netlist.

usage: eco_patch.py --routed FINAL.v --new SYNTH.v --liberty LIB [--liberty LIB...]
                    [--constant PORT=VALUE...] [--ignore-port PORT...] [--group BITS]
                    --tcl PATCH.tcl --report REPORT.txt

Both netlists are cut at every sequential cell, macro and port. Each net gets a signature,
its value over the same random vectors at the cut, so that registers and macros of the same
name see the same inputs in both netlists. A compare point (an output port, or an input pin
of a register, latch, clock gate or macro that both netlists hold) whose signatures differ
has changed. Each changed point gets the fan-in cone of the new netlist, built back from the
point until a net matches the signature of a net that the routed netlist already has. The
Tcl file makes the new cells and nets in the database, moves the changed pins onto them and
removes the cells that drive nothing afterwards. Signatures only find candidates: the edited
netlist must then be proved equal to the RTL.
"""
import argparse
import collections
import hashlib
import random
import re
import sys

# Each group of vectors sets its inputs with another probability of a one, so that
# wide conditions such as a counter's carry are met in some of them.
GROUP = 4096
DENSITIES = ((1, 2), (1, 4), (3, 4), (1, 8), (7, 8), (1, 16), (15, 16), (1, 2))
VECTORS = GROUP * len(DENSITIES)
MASK = (1 << VECTORS) - 1
DIODE_MASTERS = {"sg13g2_antennanp"}


# liberty
def liberty_groups(text, kind):
    pattern = re.compile(r"\b" + kind + r"\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{")
    for match in pattern.finditer(text):
        depth = 1
        position = match.end()
        while depth > 0:
            next_open = text.find("{", position)
            next_close = text.find("}", position)
            if next_open != -1 and next_open < next_close:
                depth += 1
                position = next_open + 1
            else:
                depth -= 1
                position = next_close + 1
        yield match.group(1).strip(), text[match.end():position - 1]


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        text = text.replace("\\\n", " ")
        for name, body in liberty_groups(text, "cell"):
            sequential = bool(re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body))
            pins = {}
            functions = {}
            for kind in ("pin", "bus"):
                for pin_name, pin_body in liberty_groups(body, kind):
                    direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                    pins[pin_name] = direction.group(1) if direction else "internal"
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    if function and kind == "pin":
                        functions[pin_name] = function.group(1)
            cells[name] = {"pins": pins, "functions": functions, "sequential": sequential}
    return cells


def compile_function(expression):
    """A Liberty function as a Python function of a dict of input signatures."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'()&|^*+]|[01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("|", "+"):
            take()
            right = parse_xor()
            left = "(%s | %s)" % (left, right)
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            right = parse_and()
            left = "(%s ^ %s)" % (left, right)
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            right = parse_unary()
            left = "(%s & %s)" % (left, right)
        return left

    def parse_unary():
        if peek() == "!":
            take()
            value = "(MASK ^ %s)" % parse_unary()
        else:
            value = parse_atom()
        while peek() == "'":
            take()
            value = "(MASK ^ %s)" % value
        return value

    def parse_atom():
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError("unbalanced function " + expression)
            return value
        if token == "0":
            return "0"
        if token == "1":
            return "MASK"
        return "v[%r]" % token

    code = parse_or()
    if position != len(tokens):
        raise ValueError("unparsed function " + expression)
    return eval("lambda v: " + code, {"MASK": MASK})


# netlist
class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.vectors = {}
        self.cells = {}
        self.order = []
        self.parse(open(path).read())

    @staticmethod
    def net_name(token):
        token = token.strip()
        if token.startswith("\\"):
            return token[1:].strip()
        return re.sub(r"\s+", "", token)

    def expand(self, expression):
        expression = expression.strip()
        if expression == "":
            return []
        if expression.startswith("{"):
            bits = []
            for part in split_top(expression[1:-1]):
                bits.extend(self.expand(part))
            return bits
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", expression)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3).replace("_", ""), 2 if constant.group(2) == "b" else 16)
            return ["1'b%d" % ((value >> bit) & 1) for bit in reversed(range(width))]
        name = self.net_name(expression)
        if not expression.startswith("\\") and "[" not in name and name in self.vectors:
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return [name]

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in split_statements(body):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|wire|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            if declaration:
                kind = declaration.group(1)
                for raw in split_top(declaration.group(5)):
                    name = self.net_name(raw)
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        self.vectors[name] = (high, low)
                        step = -1 if high >= low else 1
                        bits = ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
                    else:
                        bits = [name]
                    if kind == "input":
                        self.inputs.extend(bits)
                    elif kind == "output":
                        self.outputs.extend(bits)
                continue
            if statement.startswith("assign"):
                raise ValueError("%s: assign statements are not handled: %s" % (self.path, statement[:80]))
            instance = re.match(r"([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                raise ValueError("%s: unparsed statement: %s" % (self.path, statement[:120]))
            master, name, connections = instance.group(1), self.net_name(instance.group(2)), instance.group(3)
            pins = {}
            for connection in split_top(connections):
                pin = re.match(r"\.\s*(\\\S+|[A-Za-z_][A-Za-z0-9_]*)\s*\((.*)\)\s*$", connection.strip(), re.S)
                if not pin:
                    raise ValueError("%s: unparsed connection %s of %s" % (self.path, connection[:80], name))
                bits = self.expand(pin.group(2))
                pin_name = self.net_name(pin.group(1))
                if len(bits) == 1:
                    pins[pin_name] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins["%s[%d]" % (pin_name, index)] = bit
            self.cells[name] = (master, pins)
            self.order.append(name)


def split_top(text):
    parts = []
    depth = 0
    current = []
    escaped = False
    for character in text:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
            current.append(character)
            continue
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(character)
    if "".join(current).strip():
        parts.append("".join(current))
    return [part.strip() for part in parts if part.strip()]


def split_statements(text):
    statements = []
    current = []
    escaped = False
    for character in text:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
        if character == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(character)
    return statements


# cut model and signatures
def biased_bits(generator, numerator, denominator):
    """GROUP random bits, each a one with probability numerator / denominator."""
    ones = denominator - numerator < numerator
    wanted = denominator - numerator if ones else numerator
    value = (1 << GROUP) - 1
    draws = denominator.bit_length() - 1
    for _ in range(draws):
        value &= generator.getrandbits(GROUP)
    if wanted != 1:
        value = generator.getrandbits(GROUP)
    return value ^ ((1 << GROUP) - 1) if ones else value


def leaf_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "big")
    generator = random.Random(seed)
    value = 0
    for numerator, denominator in DENSITIES:
        value = (value << GROUP) | biased_bits(generator, numerator, denominator)
    return value


class Model:
    """A netlist cut at sequential cells, macros and ports, with a signature for each net."""

    def __init__(self, netlist, library, constants):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.kind = {}
        for name in netlist.order:
            master, pins = netlist.cells[name]
            cell = library.get(master)
            if cell is None or (not cell["sequential"] and any(
                    direction == "output" and pin not in cell["functions"] for pin, direction in cell["pins"].items())):
                self.kind[name] = "macro"
            elif master in DIODE_MASTERS:
                self.kind[name] = "diode"
            elif cell["sequential"]:
                self.kind[name] = "sequential"
            else:
                self.kind[name] = "logic"
            for pin, net in pins.items():
                if net.startswith("1'b"):
                    continue
                if self.direction(name, pin) == "output":
                    if net in self.driver:
                        raise ValueError("%s: net %s has two drivers" % (netlist.path, net))
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.constants = constants
        self.values = {}
        self.functions = {}

    def direction(self, name, pin):
        master = self.netlist.cells[name][0]
        cell = self.library.get(master)
        if cell is None:
            return "output" if "DOUT" in pin else "input"
        base = pin.split("[")[0]
        if base not in cell["pins"]:
            raise ValueError("%s: pin %s of %s is not in the library" % (self.netlist.path, pin, master))
        return cell["pins"][base]

    def leaf_key(self, net):
        """The cut key of a net that no logic cell drives, or None."""
        if net.startswith("1'b"):
            return net
        if net in self.driver:
            name, pin = self.driver[net]
            if self.kind[name] == "logic":
                return None
            return "%s:%s" % (name, pin)
        if net in self.netlist.inputs:
            return "port:" + net
        return "undriven:" + net

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                self.values[current] = self.leaf_signature(key)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.netlist.cells[name]
            inputs = {p: n for p, n in pins.items() if self.direction(name, p) == "input"}
            pending = [n for n in inputs.values() if not n.startswith("1'b") and n not in self.values]
            if pending:
                stack.extend(pending)
                continue
            function = self.function(master, pin)
            arguments = {p: (MASK if n == "1'b1" else 0) if n.startswith("1'b") else self.values[n] for p, n in inputs.items()}
            self.values[current] = function(arguments)
            stack.pop()
        return self.values[net]

    def function(self, master, pin):
        if (master, pin) not in self.functions:
            expression = self.library[master]["functions"].get(pin)
            if expression is None:
                raise ValueError("%s: output %s of %s has no function" % (self.netlist.path, pin, master))
            self.functions[(master, pin)] = compile_function(expression)
        return self.functions[(master, pin)]

    def leaf_signature(self, key):
        if key == "1'b0":
            return 0
        if key == "1'b1":
            return MASK
        if key.startswith("port:") and key[5:] in self.constants:
            return MASK if self.constants[key[5:]] else 0
        if key.endswith(":Q_N"):
            return MASK ^ leaf_value(key[:-4] + ":Q")
        return leaf_value(key)

    def compare_points(self):
        """Compare points by key, each with the net that reaches it."""
        points = {}
        for net in self.netlist.outputs:
            points["port:" + net] = net
        for name in self.netlist.order:
            if self.kind[name] not in ("sequential", "macro"):
                continue
            master, pins = self.netlist.cells[name]
            for pin, net in pins.items():
                if self.direction(name, pin) == "input":
                    points["%s:%s" % (name, pin)] = net
        return points


# patch
def main():
    global GROUP, VECTORS, MASK
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--ignore-port", action="append", default=[])
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--group", type=int, default=GROUP)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    # A change that needs several registers' bits at once, such as one submodule's index
    # with a state, is met only a few times in a group, so a wider group finds it surely.
    GROUP = args.group
    VECTORS = GROUP * len(DENSITIES)
    MASK = (1 << VECTORS) - 1

    library = read_liberty(args.liberty)
    constants = {}
    for item in args.constant:
        port, value = item.split("=")
        constants[port] = int(value)
    routed = Model(Netlist(args.routed), library, constants)
    new = Model(Netlist(args.new), library, constants)

    # compare points
    routed_points = routed.compare_points()
    new_points = new.compare_points()
    for points in (routed_points, new_points):
        for key in [k for k in points if k.startswith("port:") and k[5:].split("[")[0] in args.ignore_port]:
            del points[key]
    common = sorted(set(routed_points) & set(new_points))
    only_routed = sorted(set(routed_points) - set(new_points))
    only_new = sorted(set(new_points) - set(routed_points))
    changed = []
    for key in common:
        old_net, new_net = routed_points[key], new_points[key]
        old_value = 0 if old_net == "1'b0" else MASK if old_net == "1'b1" else routed.value(old_net)
        new_value = 0 if new_net == "1'b0" else MASK if new_net == "1'b1" else new.value(new_net)
        if old_value != new_value:
            changed.append(key)
    changed_new_only = [key for key in only_new if not key.endswith((":SCD", ":SCE"))]
    if changed_new_only:
        raise SystemExit("eco_patch: compare points of the new netlist missing in the routed one: %s" % changed_new_only[:10])
    for key in changed:
        if key.startswith("port:"):
            raise SystemExit("eco_patch: output port %s changed, which this patch does not handle" % key[5:])

    # signatures of every routed net, for reuse
    by_signature = {}
    for net in sorted(set(routed.driver) | set(routed.netlist.inputs)):
        if net in routed.driver and routed.kind[routed.driver[net][0]] == "diode":
            continue
        signature = routed.value(net)
        if signature in (0, MASK):
            continue
        master = routed.netlist.cells[routed.driver[net][0]][0] if net in routed.driver else ""
        rank = (1 if re.match(r"sg13g2_(buf|dlygate)", master) else 0, net)
        if signature not in by_signature or rank < by_signature[signature][0]:
            by_signature[signature] = (rank, net)

    # cones of the changed points from the new netlist
    created_cells = []
    created_nets = {}
    mapped = {}
    constant_cells = {}

    def routed_reference(net):
        """How the Tcl finds a routed net: the pin of its driver, or its port."""
        if net in routed.driver:
            name, pin = routed.driver[net]
            return ("pin", name, pin)
        return ("port", net)

    def build(net):
        if net in mapped:
            return mapped[net]
        if net.startswith("1'b"):
            value = net[-1]
            if value not in constant_cells:
                cell_name = "%s_tie_%s" % (args.prefix, "high" if value == "1" else "low")
                master, pin = ("sg13g2_tiehi", "L_HI") if value == "1" else ("sg13g2_tielo", "L_LO")
                output = "%s_net_tie_%s" % (args.prefix, value)
                created_cells.append((cell_name, master, {pin: ("new", output)}))
                created_nets[output] = None
                constant_cells[value] = ("new", output)
            return constant_cells[value]
        key = new.leaf_key(net)
        if key is not None:
            if key.startswith("port:"):
                result = ("port", key[5:])
            elif key.startswith("undriven:"):
                raise SystemExit("eco_patch: the new cone reads the undriven net %s" % net)
            else:
                name, pin = key.rsplit(":", 1)
                if name not in routed.netlist.cells:
                    raise SystemExit("eco_patch: the new cone reads %s, which the routed netlist lacks" % key)
                routed_net = routed.netlist.cells[name][1].get(pin)
                if routed_net is None:
                    raise SystemExit("eco_patch: pin %s of %s is not connected in the routed netlist" % (pin, name))
                result = routed_reference(routed_net)
            mapped[net] = result
            return result
        signature = new.value(net)
        if signature in by_signature:
            result = routed_reference(by_signature[signature][1])
            mapped[net] = result
            return result
        name, pin = new.driver[net]
        master, pins = new.netlist.cells[name]
        cell_name = "%s_cell_%d" % (args.prefix, len(created_cells))
        output = "%s_net_%d" % (args.prefix, len(created_nets))
        created_nets[output] = None
        mapped[net] = ("new", output)
        connections = {pin: ("new", output)}
        slot = len(created_cells)
        created_cells.append(None)
        for input_pin, input_net in pins.items():
            if new.direction(name, input_pin) == "input":
                connections[input_pin] = build(input_net)
        for other_pin, other_net in pins.items():
            if other_pin != pin and new.direction(name, other_pin) == "output":
                raise SystemExit("eco_patch: %s has a second output %s, which this patch does not handle" % (name, other_pin))
        created_cells[slot] = (cell_name, master, connections)
        return mapped[net]

    moves = []
    for key in changed:
        name, pin = key.rsplit(":", 1)
        moves.append((name, pin, build(new_points[key])))

    # cells that drive nothing once the changed pins have moved
    moved_pins = {(name, pin) for name, pin, _ in moves}
    kept_nets = set()
    for _, _, connections in created_cells:
        for reference in connections.values():
            if reference[0] == "pin":
                kept_nets.add(routed.netlist.cells[reference[1]][1][reference[2]])
    for _, _, reference in moves:
        if reference[0] == "pin":
            kept_nets.add(routed.netlist.cells[reference[1]][1][reference[2]])
    removed = set()
    live_loads = {}
    for net, loads in routed.loads.items():
        live_loads[net] = [(name, pin) for name, pin in loads
                           if (name, pin) not in moved_pins and routed.kind[name] != "diode"]
    outputs = set(routed.netlist.outputs)
    work = sorted({routed.netlist.cells[name][1][pin] for name, pin in moved_pins})
    while work:
        net = work.pop()
        if net not in routed.driver or net in outputs or net in kept_nets or live_loads.get(net):
            continue
        name, _ = routed.driver[net]
        if routed.kind[name] != "logic" or name in removed:
            continue
        master, pins = routed.netlist.cells[name]
        driven = [n for p, n in pins.items() if routed.direction(name, p) == "output"]
        if any(live_loads.get(n) or n in outputs or n in kept_nets for n in driven):
            continue
        removed.add(name)
        for pin, input_net in pins.items():
            if routed.direction(name, pin) == "input" and not input_net.startswith("1'b"):
                live_loads[input_net] = [load for load in live_loads.get(input_net, []) if load[0] != name]
                work.append(input_net)
    removed_diodes = set()
    for name in removed:
        for pin, net in routed.netlist.cells[name][1].items():
            if routed.direction(name, pin) == "output":
                removed_diodes.update(load for load, _ in routed.loads.get(net, []) if routed.kind[load] == "diode")

    write_tcl(args.tcl, created_cells, created_nets, moves, sorted(removed), sorted(removed_diodes))
    write_report(args.report, args, routed, new, common, only_routed, only_new, changed, created_cells,
                 removed, removed_diodes)
    print("eco_patch: %d of %d compare points changed, %d cells added, %d removed (%d diodes)" % (
        len(changed), len(common), len(created_cells), len(removed), len(removed_diodes)))


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def write_tcl(path, created_cells, created_nets, moves, removed, removed_diodes):
    def reference(item):
        if item[0] == "new":
            return "[eco_new_net %s]" % tcl_word(item[1])
        if item[0] == "port":
            return "[eco_port_net %s]" % tcl_word(item[1])
        return "[eco_pin_net %s %s]" % (tcl_word(database_name(item[1])), tcl_word(item[2]))

    lines = ["# generated by scripts/eco_patch.py; do not edit"]
    lines.append("# new nets")
    for net in created_nets:
        lines.append("eco_create_net %s" % tcl_word(net))
    lines.append("# new cells")
    for name, master, connections in created_cells:
        pins = " ".join("%s %s" % (tcl_word(pin), reference(item)) for pin, item in sorted(connections.items()))
        lines.append("eco_create_cell %s %s [list %s]" % (tcl_word(name), master, pins))
    lines.append("# changed pins")
    for name, pin, item in moves:
        lines.append("eco_move_pin %s %s %s" % (tcl_word(database_name(name)), tcl_word(pin), reference(item)))
    lines.append("# cells that drive nothing")
    for name in removed + removed_diodes:
        lines.append("eco_remove_cell %s" % tcl_word(database_name(name)))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_report(path, args, routed, new, common, only_routed, only_new, changed, created_cells, removed, removed_diodes):
    added = collections.Counter(master for _, master, _ in created_cells)
    removed_masters = collections.Counter(routed.netlist.cells[name][0] for name in removed)
    with open(path, "w") as handle:
        handle.write("generated by scripts/eco_patch.py from %s and %s\n" % (args.routed, args.new))
        handle.write("signature vectors: %d\n" % VECTORS)
        handle.write("compare points: %d in both, %d in the routed netlist only, %d in the new netlist only\n" % (
            len(common), len(only_routed), len(only_new)))
        kinds = collections.Counter()
        for key in common:
            name = key.rsplit(":", 1)[0]
            kinds["output port" if key.startswith("port:") else
                  "macro pin" if routed.kind.get(name) == "macro" else "register or latch pin"] += 1
        for kind, count in sorted(kinds.items()):
            handle.write("  %s: %d\n" % (kind, count))
        handle.write("changed compare points: %d\n" % len(changed))
        for key in changed:
            handle.write("  %s\n" % key)
        handle.write("cells added: %d\n" % len(created_cells))
        for master, count in sorted(added.items()):
            handle.write("  %s %d\n" % (master, count))
        handle.write("cells removed: %d, and %d antenna diodes on their outputs\n" % (len(removed), len(removed_diodes)))
        for master, count in sorted(removed_masters.items()):
            handle.write("  %s %d\n" % (master, count))


if __name__ == "__main__":
    main()
