import re
from dataclasses import dataclass, field


def unescape(name):
    return name.replace("\\", "")


@dataclass
class Component:
    name: str
    master: str
    status: str = ""
    x: int = 0
    y: int = 0
    orient: str = "N"


@dataclass
class Pin:
    name: str
    net: str
    direction: str
    layer: str = ""
    x: int = 0
    y: int = 0
    box: tuple = (0, 0, 0, 0)
    special: bool = False


@dataclass
class Design:
    name: str = ""
    dbu: int = 1000
    die: tuple = (0, 0, 0, 0)
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    wires: list = field(default_factory=list)
    special_shapes: list = field(default_factory=list)
    blockages: list = field(default_factory=list)


def _statements(text):
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def _section(text, name):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s\b" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def _points(text):
    return [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+\s*)?\)", text)]


def _orient_box(box, orient, x, y):
    x0, y0, x1, y1 = box
    corners = []
    for px, py in ((x0, y0), (x1, y1)):
        if orient in ("N", "R0"):
            corners.append((px, py))
        elif orient in ("S", "R180"):
            corners.append((-px, -py))
        elif orient in ("FN", "MY"):
            corners.append((-px, py))
        elif orient in ("FS", "MX"):
            corners.append((px, -py))
        elif orient in ("W", "R90"):
            corners.append((-py, px))
        elif orient in ("E", "R270"):
            corners.append((py, -px))
        elif orient in ("FW", "MX90"):
            corners.append((py, px))
        else:
            corners.append((-py, -px))
    (ax, ay), (bx, by) = corners
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


def _routes(statement, special):
    """Layer and bounding box of each wire segment; a via is kept as a point."""
    shapes = []
    width_pattern = r"\s+(\d+)" if special else r"()"
    pattern = (r"(?:ROUTED|NEW|FIXED|COVER|NOSHIELD|SHIELD\s+\S+)\s+(\w+)%s\s*(?:\+\s*SHAPE\s+\S+\s*)?"
               r"((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)([A-Za-z]\S*)?" % width_pattern)
    for match in re.finditer(pattern, statement):
        layer, width, path, via = match.groups()
        half = int(width) // 2 if width else 0
        points = []
        last = (0, 0)
        for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", path):
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            points.append(point)
            last = point
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        # special wires end flush with their points, so only the width is added
        grow_x = half if min(xs) == max(xs) else 0
        grow_y = half if min(ys) == max(ys) else 0
        if len(points) > 1 or not via:
            shapes.append((layer, (min(xs) - grow_x, min(ys) - grow_y, max(xs) + grow_x, max(ys) + grow_y)))
        if via:
            shapes.append(("via:" + via, (last[0], last[1], last[0], last[1])))
    return shapes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = Design()
    match = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    design.name = match.group(1) if match else ""
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if match:
        design.dbu = int(match.group(1))
    match = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    if match:
        points = _points(match.group(1))
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        design.die = (min(xs), min(ys), max(xs), max(ys))
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        design.rows.append(tuple([match.group(1)] + [int(value) for value in match.groups()[1:]]))

    for statement in _statements(_section(text, "COMPONENTS")):
        if not statement.startswith("-"):
            continue
        words = statement[1:].split()
        component = Component(words[0], words[1])
        match = re.search(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?", statement)
        if match:
            component.status = match.group(1)
            if match.group(2) is not None:
                component.x = int(match.group(2))
                component.y = int(match.group(3))
                component.orient = match.group(4)
        design.components[component.name] = component

    for statement in _statements(_section(text, "PINS")):
        if not statement.startswith("-"):
            continue
        words = statement[1:].split()
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", statement)
        pin = Pin(words[0], net.group(1) if net else words[0], direction.group(1) if direction else "INPUT")
        pin.special = "+ SPECIAL" in statement
        layer = re.search(r"\+\s*LAYER\s+(\S+)\s+(\([^)]*\))\s*(\([^)]*\))", statement)
        placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if layer and placed:
            pin.layer = layer.group(1)
            (x0, y0), (x1, y1) = _points(layer.group(2) + layer.group(3))
            pin.x, pin.y = int(placed.group(1)), int(placed.group(2))
            pin.box = _orient_box((x0, y0, x1, y1), placed.group(3), pin.x, pin.y)
        design.pins[pin.name] = pin

    for statement in _statements(_section(text, "NETS")):
        if not statement.startswith("-"):
            continue
        body = statement[1:]
        name = body.split()[0]
        head = body.split("+", 1)[0]
        design.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        design.wires += [(name, layer, box) for layer, box in _routes(body, False)]

    for statement in _statements(_section(text, "SPECIALNETS")):
        if statement.startswith("-"):
            net = statement[1:].split()[0]
            design.special_shapes += [(net, layer, box) for layer, box in _routes(statement, True)]
    for statement in _statements(_section(text, "BLOCKAGES")):
        kind = "placement" if "PLACEMENT" in statement else "routing"
        layer = re.search(r"LAYER\s+(\S+)", statement)
        for match in re.finditer(r"RECT\s*(\([^)]*\))\s*(\([^)]*\))", statement):
            (x0, y0), (x1, y1) = _points(match.group(1) + match.group(2))
            design.blockages.append((kind, layer.group(1) if layer else "", (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
    return design


@dataclass
class Macro:
    name: str
    width: float = 0.0
    height: float = 0.0
    cls: str = ""
    pins: dict = field(default_factory=dict)


def read_lef(paths):
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^[ \t]*MACRO[ \t]+(\S+)[ \t]*\n(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.S | re.M):
            macro = Macro(match.group(1))
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if size:
                macro.width, macro.height = float(size.group(1)), float(size.group(2))
            cls = re.search(r"^\s*CLASS\s+(\S+)", body, re.M)
            macro.cls = cls.group(1) if cls else ""
            for pin in re.finditer(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*\n(.*?)^[ \t]*END[ \t]+\1[ \t]*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\S+)", pin.group(2))
                use = re.search(r"USE\s+(\S+)", pin.group(2))
                macro.pins[pin.group(1)] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
            macros[macro.name] = macro
    return macros


def component_box(component, macro, dbu):
    width = round(macro.width * dbu)
    height = round(macro.height * dbu)
    if component.orient in ("W", "E", "FW", "FE", "R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def read_chains(path):
    chains = {}
    with open(path) as handle:
        header = handle.readline().split()
        for line in handle:
            words = line.split()
            if not words:
                continue
            row = dict(zip(header, words))
            chains.setdefault(int(row["chain"]), []).append(
                (int(row["order"]), row["instance"], row["clock"], row.get("cell", "")))
    for chain in chains.values():
        chain.sort()
    return chains


def read_lef_list(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]
