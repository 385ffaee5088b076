import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 600
BIN_COUNT = 100
DENSITY_STEPS = (0.05, 0.3, 0.55)
DENSITY_COLORS = (0xededed, 0xd9d9d9, 0xc2c2c2)
LABEL_FONT = "2"


def read_macros(lef_files):
    macros = {}
    for path in lef_files:
        name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                macros[name] = {"class": "", "size": None}
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "CLASS" and not macros[name]["class"]:
                macros[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
    return macros


def def_statements(path):
    # yields (section, tokens) for the sections we draw
    wanted = {"COMPONENTS", "BLOCKAGES"}
    section = None
    pending = []
    for line in open(path, errors="replace"):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in wanted:
                section = words[0]
            elif words[0] in ("DIEAREA", "UNITS"):
                yield words[0], words
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        pending.extend(words)
        if pending[-1] == ";" or line.rstrip().endswith(";"):
            yield section, pending
            pending = []


def points(tokens):
    found = []
    for i, token in enumerate(tokens):
        if token == "(" and i + 2 < len(tokens):
            found.append((tokens[i + 1], tokens[i + 2]))
    return found


def shape_list(tokens):
    shapes = []
    i = 0
    while i < len(tokens):
        if tokens[i] in ("RECT", "POLYGON"):
            end = i + 1
            while end < len(tokens) and tokens[end] not in ("RECT", "POLYGON", "+", ";"):
                end += 1
            corners = [db.Point(int(float(x)), int(float(y))) for x, y in points(tokens[i + 1:end])]
            if tokens[i] == "RECT" and len(corners) == 2:
                shapes.append(db.Polygon(db.Box(corners[0], corners[1])))
            elif len(corners) > 2:
                shapes.append(db.Polygon(corners))
            i = end
        else:
            i += 1
    return shapes


def read_def(path, macros):
    design = {"units": 1000, "die": db.Region(), "cells": [], "blocks": [],
              "hard": db.Region(), "routing": {}}
    for section, tokens in def_statements(path):
        if section == "UNITS":
            design["units"] = int(tokens[3])
        elif section == "DIEAREA":
            die = [db.Point(int(float(x)), int(float(y))) for x, y in points(tokens)]
            if len(die) == 2:
                design["die"].insert(db.Box(die[0], die[1]))
            else:
                design["die"].insert(db.Polygon(die))
        elif section == "COMPONENTS":
            add_component(design, tokens, macros)
        elif section == "BLOCKAGES" and len(tokens) > 2:
            add_blockage(design, tokens)
    return design


def add_component(design, tokens, macros):
    if len(tokens) < 3 or tokens[0] != "-":
        return
    name, master = tokens[1], tokens[2]
    macro = macros.get(master)
    status = [i for i, t in enumerate(tokens) if t in ("PLACED", "FIXED", "COVER")]
    if macro is None or macro["size"] is None or not status:
        return
    i = status[0]
    x, y, orient = int(tokens[i + 2]), int(tokens[i + 3]), tokens[i + 5]

    units = design["units"]
    width, height = (round(v * units) for v in macro["size"])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(x, y, x + width, y + height)

    kind = macro["class"]
    if kind.startswith("BLOCK") or kind.startswith("RING"):
        design["blocks"].append((name, master, box))
    elif kind.startswith("CORE") and kind != "CORE SPACER":
        design["cells"].append(box)


def add_blockage(design, tokens):
    shapes = shape_list(tokens)
    if tokens[1] == "PLACEMENT":
        if "SOFT" not in tokens and "PARTIAL" not in tokens:
            design["hard"].insert(shapes)
    elif tokens[1] == "LAYER" and "FILLS" not in tokens:
        design["routing"].setdefault(tokens[2], db.Region()).insert(shapes)


def keep_out(design):
    # hard placement blockages, plus areas closed to every blocked routing layer
    region = design["hard"].dup()
    layers = list(design["routing"].values())
    if layers:
        closed = layers[0].dup()
        for other in layers[1:]:
            closed &= other
        region += closed
    return region.merged()


def density(design, die_box, covered):
    step = max(1, die_box.width() // BIN_COUNT)
    columns = die_box.width() // step + 1
    rows = die_box.height() // step + 1
    used = [[0.0] * rows for _ in range(columns)]
    for box in design["cells"]:
        center = box.center()
        column = (center.x - die_box.left) // step
        row = (center.y - die_box.bottom) // step
        if 0 <= column < columns and 0 <= row < rows:
            used[column][row] += box.area() / float(step * step)

    # 3 x 3 average, so the shading shows regions rather than single bins
    levels = [db.Region() for _ in DENSITY_STEPS]
    for column in range(columns):
        for row in range(rows):
            around = [used[c][r] for c in range(column - 1, column + 2) for r in range(row - 1, row + 2)
                      if 0 <= c < columns and 0 <= r < rows]
            fill = sum(around) / len(around)
            level = sum(1 for limit in DENSITY_STEPS if fill >= limit) - 1
            if level >= 0:
                left = die_box.left + column * step
                bottom = die_box.bottom + row * step
                levels[level].insert(db.Box(left, bottom, left + step, bottom + step))
    return [(region.merged() & design["die"]) - covered for region in levels]


def short_names(names):
    # drop path parts shared by all names, e.g. a common ".u_macro" leaf
    if len(names) < 2:
        return {name: name for name in names}
    parts = {name: name.split(".") for name in names}
    while all(len(p) > 1 for p in parts.values()) and len({p[-1] for p in parts.values()}) == 1:
        parts = {name: p[:-1] for name, p in parts.items()}
    while all(len(p) > 1 for p in parts.values()) and len({p[0] for p in parts.values()}) == 1:
        parts = {name: p[1:] for name, p in parts.items()}
    return {name: ".".join(p) for name, p in parts.items()}


def label(shapes, text, box, largest, backdrop=None):
    long_side, short_side = max(box.width(), box.height()), min(box.width(), box.height())
    size = min(0.8 * long_side / (0.85 * len(text)), 0.4 * short_side, largest)
    rotation = db.Trans.R0 if box.width() >= box.height() else db.Trans.R90
    mark = db.Text(text, db.Trans(rotation, db.Vector(box.center())))
    mark.size = int(size)
    mark.halign = db.HAlign.HAlignCenter
    mark.valign = db.VAlign.VAlignCenter
    shapes.insert(mark)

    if backdrop is not None:
        half_width, half_height = 0.5 * 0.85 * size * len(text) + size * 0.3, size * 0.8
        if rotation != db.Trans.R0:
            half_width, half_height = half_height, half_width
        center = box.center()
        backdrop.insert(db.Box(int(center.x - half_width), int(center.y - half_height),
                               int(center.x + half_width), int(center.y + half_height)))


def build_layout(design):
    layout = db.Layout()
    layout.dbu = 1.0 / design["units"]
    top = layout.create_cell("picture")
    die_box = design["die"].bbox()
    largest = die_box.width() / 40.0

    order = ["density%d" % level for level in range(len(DENSITY_STEPS))]
    order += ["partition", "sram", "keepout", "backdrop", "die", "label"]
    layers = {name: layout.layer(number + 1, 0, name) for number, name in enumerate(order)}

    def layer(name):
        return top.shapes(layers[name])

    blocked = keep_out(design)
    covered = blocked + db.Region([box for _, _, box in design["blocks"]])
    for level, region in enumerate(density(design, die_box, covered)):
        layer("density%d" % level).insert(region)

    srams = [b for b in design["blocks"] if b[1].startswith("RM_IHPSG13_")]
    partitions = [b for b in design["blocks"] if not b[1].startswith("RM_IHPSG13_")]
    for kind, blocks in (("partition", partitions), ("sram", srams)):
        names = short_names([name for name, _, _ in blocks])
        for name, _, box in blocks:
            layer(kind).insert(box)
            label(layer("label"), names[name], box, largest)

    for polygon in blocked.each():
        layer("keepout").insert(polygon)
        label(layer("label"), "keep-out", polygon.bbox(), largest, layer("backdrop"))

    layer("die").insert(design["die"])
    return layout, layers


def style(name):
    # fill, frame, dither (0 solid, 1 hollow), frame width
    if name.startswith("density"):
        color = DENSITY_COLORS[int(name[len("density"):])]
        return color, color, 0, 0
    return {
        "partition": (0xcfdff5, 0x2a5aa8, 0, 2),
        "sram": (0xfbe2c2, 0xc05a00, 0, 2),
        "keepout": (0xd02020, 0xd02020, 7, 2),
        "backdrop": (0xffffff, 0xffffff, 0, 0),
        "die": (0x000000, 0x202020, 1, 2),
        "label": (0x000000, 0x000000, 1, 1),
    }[name]


def render(layout, layers, die_box, image):
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for name, index in layers.items():
        info = layout.get_info(index)
        fill, frame, dither, width = style(name)
        node = lay.LayerPropertiesNode()
        node.source = "%d/%d@1" % (info.layer, info.datatype)
        node.name = name
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)

    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                       ("text-visible", "true"), ("text-font", LABEL_FONT),
                       ("apply-text-trans", "true"), ("text-color", "#000000"),
                       ("show-properties-as-tooltip", "false")):
        view.set_config(key, value)

    dbu = layout.dbu
    frame = die_box.to_dtype(dbu)
    frame = frame.enlarged(frame.width() * 0.02, frame.width() * 0.02)
    height = max(60, int(round(WIDTH * frame.height() / frame.width())))
    view.save_image_with_options(image, WIDTH, height, 1, 1, 0, frame, False)


def main():
    def_file, lef_list, image = sys.argv[1:4]
    macros = read_macros(open(lef_list).read().split())
    design = read_def(def_file, macros)
    layout, layers = build_layout(design)
    render(layout, layers, design["die"].bbox(), image)


if __name__ == "__main__":
    main()
