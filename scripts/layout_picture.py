#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import klayout.lay as lay

WIDTH = 900
SIZE_LIMIT = 300_000
UPPER_METALS = ("Metal5", "TopMetal1", "TopMetal2")
BOUNDARY = "prBoundary.boundary"
# the DEF reader keeps net and instance names in this property
NAME_PROPERTY = 1

BIN_PX = 4
DENSITY_STEPS = (0.05, 0.35, 0.6)

# advance and height of the stroke font per unit of text size
FONT = "2"
CHAR_WIDTH = 0.92
TEXT_HEIGHT = 1.55

TICK_PX = 5
STRAP_PX = 4
LABEL_PX = 9
BLOCK_LABEL_PX = 13
LANE_PX = 10 + int(TEXT_HEIGHT * LABEL_PX)
LEGEND_ROW_PX = 18
SPARE_PX = 5
SPARE_NAME = re.compile(r"spare_[a-z0-9_]+?_(g\d{3,})_")

STYLE = {
    "density0": (0xe6e6e6, 0xe6e6e6, 0, 0),
    "density1": (0xcccccc, 0xcccccc, 0, 0),
    "density2": (0xa8a8a8, 0xa8a8a8, 0, 0),
    "partition": (0xd5e3f7, 0x2a5aa8, 0, 2),
    "partition_sram": (0xf3dcc0, 0xb57a3c, 0, 1),
    "sram": (0xfbd9ae, 0xc05a00, 0, 2),
    "Metal5": (0x8a7d00, 0x8a7d00, 0, 0),
    "TopMetal1": (0x2f8f5b, 0x2f8f5b, 0, 0),
    "TopMetal2": (0x8e3fa8, 0x8e3fa8, 0, 0),
    "spare": (0x00a3b5, 0x005f6a, 0, 1),
    "keepout": (0xd02020, 0xd02020, 5, 2),
    "die": (0x000000, 0x202020, 1, 2),
    "backdrop": (0xffffff, 0xffffff, 0, 0),
    "pin": (0x000000, 0x000000, 0, 0),
    "lane": (0x505050, 0x505050, 0, 0),
    "label": (0x000000, 0x000000, 1, 0),
}
LABEL_PLACEMENT = {"W": (db.Trans.R90, db.VAlign.VAlignBottom), "E": (db.Trans.R90, db.VAlign.VAlignTop),
                   "N": (db.Trans.R0, db.VAlign.VAlignBottom), "S": (db.Trans.R0, db.VAlign.VAlignTop)}
ORDER = ("density0", "density1", "density2", "partition", "partition_sram", "sram",
         "Metal5", "TopMetal1", "TopMetal2", "spare", "keepout", "die", "pin", "lane", "backdrop", "label")


def fail(message):
    sys.exit("layout_picture: FAIL, " + message)


def read_map(path):
    # layer name -> {"drawing", "pin", "text"} -> (layer, datatype), as the GDS writer used them
    layers = {}
    boundary = None
    for line in open(path):
        fields = line.split()
        if len(fields) != 4 or fields[0].startswith("#") or not (fields[2].isdigit() and fields[3].isdigit()):
            continue
        name, kinds, number = fields[0], fields[1].split(","), (int(fields[2]), int(fields[3]))
        if name == "NAME":
            layers.setdefault(fields[1].split("/")[0], {})["text"] = number
        elif name == "DIEAREA":
            boundary = number
        elif "NET" in kinds:
            layers.setdefault(name, {})["drawing"] = number
        elif "PIN" in kinds:
            layers.setdefault(name, {})["pin"] = number
    return layers, boundary


def read_properties(path):
    sources = {}
    for node in ElementTree.parse(path).getroot().iter("properties"):
        name, source = node.findtext("name"), node.findtext("source")
        if name and source and "/" in source:
            number, datatype = source.split("@")[0].split("/")
            sources[name] = (int(number), int(datatype))
    return sources


def kit_layers(tech):
    layer_map = os.path.join(tech, "sg13g2.map")
    properties = os.path.join(tech, "sg13g2.lyp")
    for path in (layer_map, properties):
        if not os.path.isfile(path):
            fail("no layer file %s" % path)
    layers, boundary = read_map(layer_map)
    named = read_properties(properties)

    # The map is what the GDS was written with, and the layer properties must agree with it
    # by name, so a changed kit stops the picture instead of drawing the wrong layer.
    metals = [name for name in layers if re.fullmatch(r"(Top)?Metal\d", name)]
    for name in UPPER_METALS:
        if name not in metals:
            fail("layer %s not in %s" % (name, layer_map))
    for name in metals:
        for purpose, suffix in (("drawing", "drawing"), ("pin", "pin"), ("text", "text")):
            if purpose not in layers[name]:
                fail("no %s layer for %s in %s" % (purpose, name, layer_map))
            if named.get("%s.%s" % (name, suffix)) != layers[name][purpose]:
                fail("%s.%s is %s in %s but %s in %s" % (name, suffix, named.get("%s.%s" % (name, suffix)),
                                                         properties, layers[name][purpose], layer_map))
    if boundary is None or named.get(BOUNDARY) != boundary:
        fail("cell boundary layer %s does not match the DIEAREA entry of %s" % (BOUNDARY, layer_map))
    return {name: layers[name] for name in metals}, boundary


def kit_cells(library):
    stdcell_lef = os.path.join(library, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
    if not os.path.isfile(stdcell_lef):
        fail("no standard cell LEF %s" % stdcell_lef)
    classes = {}
    name = None
    for line in open(stdcell_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and words and words[0] == "CLASS":
            classes[name] = " ".join(word for word in words[1:] if word != ";")
            name = None
    logic = {cell for cell, kind in classes.items() if kind != "CORE SPACER"}
    srams = {os.path.basename(path)[:-4] for path in glob.glob(os.path.join(library, "sg13g2_sram", "lef", "*.lef"))}
    if not logic or not srams:
        fail("no standard cells or SRAMs listed under %s" % library)
    return set(classes), logic, srams


def read_gds(path):
    if not os.path.isfile(path):
        fail("no layout %s" % path)
    if os.path.getsize(path) == 0:
        fail("layout %s is empty" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail("cannot read %s: %s" % (path, error))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail("%d top cells in %s" % (len(tops), path))
    top = tops[0]
    if top.bbox().empty():
        fail("top cell %s of %s holds no shapes" % (top.name, path))
    return layout, top


def layer_index(layout, number):
    return layout.find_layer(number[0], number[1])


def outline(layout, cell, boundary):
    index = layer_index(layout, boundary)
    box = cell.bbox_per_layer(index) if index is not None else db.Box()
    return box if not box.empty() else cell.bbox()


def instance_name(instance, fallback):
    name = instance.property(NAME_PROPERTY)
    return str(name) if name is not None else fallback


def short_names(names):
    # drop path parts that every name shares, such as a common ".u_macro" leaf
    parts = {name: name.split(".") for name in names}
    if len(parts) < 2:
        return {name: p[-1] for name, p in parts.items()}
    while all(len(p) > 1 for p in parts.values()) and len({p[-1] for p in parts.values()}) == 1:
        parts = {name: p[:-1] for name, p in parts.items()}
    while all(len(p) > 1 for p in parts.values()) and len({p[0] for p in parts.values()}) == 1:
        parts = {name: p[1:] for name, p in parts.items()}
    return {name: ".".join(p) for name, p in parts.items()}


def find_blocks(layout, top, boundary, stdcells, srams):
    partitions = []
    sram_boxes = []
    cells = []
    cache = {}
    for instance in top.each_inst():
        cell = instance.cell
        kind = cache.get(cell.cell_index())
        if kind is None:
            if cell.name in stdcells:
                kind = "cell"
            elif cell.name in srams:
                kind = "sram"
            elif any(layout.cell(index).name in stdcells for index in cell.called_cells()):
                kind = "partition"
            else:
                kind = "other"
            cache[cell.cell_index()] = kind
        if kind == "other":
            continue
        box = outline(layout, cell, boundary).transformed(instance.cplx_trans)
        if kind == "cell":
            cells.append((cell.name, box))
        elif kind == "sram":
            sram_boxes.append((instance_name(instance, cell.name), box, True))
        else:
            partitions.append((instance_name(instance, cell.name), box, instance))

    # SRAMs inside the partitions are drawn too, without names
    for _, _, instance in partitions:
        inner = db.RecursiveInstanceIterator(layout, instance.cell)
        inner.targets = [layout.cell_by_name(name) for name in srams if layout.has_cell(name)]
        for item in inner.each():
            if item.inst_cell().name in srams:
                box = outline(layout, item.inst_cell(), boundary)
                placed = box.transformed(item.trans() * item.inst_trans())
                sram_boxes.append(("", placed.transformed(instance.cplx_trans), False))
    return cells, sram_boxes, partitions


def spare_groups(layout, top, boundary):
    # the level's own groups only, as the partitions' spares sit inside their cells
    groups = {}
    cache = {}
    for instance in top.each_inst():
        match = SPARE_NAME.match(str(instance.property(NAME_PROPERTY) or ""))
        if match is None:
            continue
        index = instance.cell_index
        if index not in cache:
            cache[index] = outline(layout, instance.cell, boundary)
        box = cache[index].transformed(instance.cplx_trans)
        groups[match.group(1)] = groups.get(match.group(1), db.Box()) + box
    return groups


def density(cells, logic, die, bin_size):
    region = db.Region([box for name, box in cells if name in logic])
    columns = die.width() // bin_size + 1
    rows = die.height() // bin_size + 1
    area = region.rasterize(die.p1, db.Vector(bin_size, bin_size), columns, rows)
    full = float(bin_size * bin_size)

    # 3 x 3 average, so the shading shows regions rather than single bins
    levels = [db.Region() for _ in DENSITY_STEPS]
    for row in range(rows):
        for column in range(columns):
            around = [area[r][c] for r in range(max(0, row - 1), min(rows, row + 2))
                      for c in range(max(0, column - 1), min(columns, column + 2))]
            fill = sum(around) / (full * len(around))
            level = sum(1 for step in DENSITY_STEPS if fill >= step) - 1
            if level >= 0:
                left = die.left + column * bin_size
                bottom = die.bottom + row * bin_size
                levels[level].insert(db.Box(left, bottom, left + bin_size, bottom + bin_size))
    return [level.merged() & db.Region(die) for level in levels]


def ports(layout, top, metals, die):
    frame = db.Region(die) - db.Region(die.enlarged(-1, -1))
    found = []
    supplies = {}
    for name, numbers in metals.items():
        text_index = layer_index(layout, numbers["text"])
        pin_index = layer_index(layout, numbers["pin"])
        if text_index is None:
            continue
        labels = db.Texts(top.shapes(text_index))
        at_edge = db.Region(top.shapes(pin_index)).interacting(frame) if pin_index is not None else db.Region()
        edge_labels = labels.interacting(at_edge)
        for text in edge_labels.each():
            found.append((text.string, text.position()))
        edge_names = {text.string for text in edge_labels.each()}
        for text in labels.each():
            if text.string not in edge_names:
                supplies.setdefault(text.string, set()).add(name)
    return found, supplies


def straps(layout, top, metals, supplies, shortest):
    # supply shapes shorter than a few pixels are via landings and would print as dots
    found = {}
    for name in UPPER_METALS:
        index = layer_index(layout, metals[name]["drawing"])
        if index is None:
            continue
        region = db.Region()
        for shape in top.shapes(index).each():
            box = shape.bbox()
            if shape.property(NAME_PROPERTY) in supplies and max(box.width(), box.height()) >= shortest:
                region.insert(shape.polygon)
        if not region.is_empty():
            found[name] = region
    return found


def keep_out(layout, top, boundary, die):
    # Anything at all marks an area as used, so only areas with no cell, wire or strap
    # remain. Opening by 1% of the die removes the narrow core margins and channels.
    used = db.Region()
    boundary_index = layer_index(layout, boundary)
    cache = {}
    boxes = []
    for instance in top.each_inst():
        index = instance.cell_index
        if index not in cache:
            cache[index] = outline(layout, instance.cell, boundary)
        boxes.append(cache[index].transformed(instance.cplx_trans))
    used.insert(boxes)
    for index in layout.layer_indexes():
        if index != boundary_index:
            used.insert(top.shapes(index))
    empty = db.Region(die) - used
    step = max(1, min(die.width(), die.height()) // 100)
    opened = empty.sized(-step).sized(step) & empty
    least = 5 * step
    return [polygon.bbox() for polygon in opened.each()
            if polygon.bbox().width() >= least and polygon.bbox().height() >= least]


def nearest_edge(die, point):
    distances = {"W": point.x - die.left, "E": die.right - point.x,
                 "S": point.y - die.bottom, "N": die.top - point.y}
    return min(distances, key=distances.get)


def port_groups(found, die):
    groups = {}
    for name, position in found:
        edge = nearest_edge(die, position)
        base = re.sub(r"\[\d+\]$", "", name)
        key = (edge, base.split("_")[0])
        along = position.y if edge in "WE" else position.x
        groups.setdefault(key, []).append((along, base))
    result = []
    for (edge, token), members in groups.items():
        members.sort()
        bases = {base for _, base in members}
        text = bases.pop() if len(bases) == 1 else token
        if len(members) > 1:
            text = "%s (%d)" % (text, len(members))
        result.append({"edge": edge, "text": text, "positions": [along for along, _ in members]})
    return result


def overlaps(span, spans):
    return any(span[0] < other[1] and other[0] < span[1] for other in spans)


def label_spot(labels, middle, half, lowest, highest):
    # the free label position nearest the middle of the group, or None
    candidates = [middle] + [other[1] + half for other in labels] + [other[0] - half for other in labels]
    free = [min(max(spot, lowest), highest) for spot in candidates]
    free = [spot for spot in free if not overlaps((spot - half, spot + half), labels)]
    return min(free, key=lambda spot: abs(spot - middle)) if free else None


def assign_lanes(groups, die, scale):
    # Lanes are filled outward from the die. In a lane the bars of two groups never
    # overlap, and each label slides along its own bar until it is clear of the others.
    lanes = {edge: [] for edge in "WENS"}
    gap = 4 * scale
    for group in sorted(groups, key=lambda g: (g["positions"][0], g["positions"][-1])):
        edge = group["edge"]
        low, high = (die.bottom, die.top) if edge in "WE" else (die.left, die.right)
        first, last = group["positions"][0], group["positions"][-1]
        bar = (first - gap, last + gap)
        half = 0.5 * CHAR_WIDTH * LABEL_PX * scale * len(group["text"]) + gap
        lowest = max(first - half, low + half)
        highest = max(lowest, min(last + half, high - half))
        for number, lane in enumerate(lanes[edge] + [{"bars": [], "labels": []}]):
            if overlaps(bar, lane["bars"]):
                continue
            spot = label_spot(lane["labels"], 0.5 * (first + last), half, lowest, highest)
            if spot is None:
                continue
            if number == len(lanes[edge]):
                lanes[edge].append(lane)
            lane["bars"].append(bar)
            lane["labels"].append((spot - half, spot + half))
            group["lane"] = number
            group["middle"] = spot
            break
    return {edge: len(taken) for edge, taken in lanes.items()}


def margins(lane_counts):
    return {edge: TICK_PX + 8 + count * LANE_PX for edge, count in lane_counts.items()}


def add_text(shapes, text, position, size, rotation=db.Trans.R0,
             halign=db.HAlign.HAlignCenter, valign=db.VAlign.VAlignCenter):
    mark = db.Text(text, db.Trans(rotation, db.Vector(position)))
    mark.size = int(size)
    mark.halign = halign
    mark.valign = valign
    shapes.insert(mark)


def block_label(layer, text, box, scale):
    rotation = db.Trans.R0 if 2 * box.width() >= box.height() else db.Trans.R90
    along, across = (box.width(), box.height()) if rotation == db.Trans.R0 else (box.height(), box.width())
    size = min(BLOCK_LABEL_PX * scale, 0.9 * along / (CHAR_WIDTH * max(1, len(text))), 0.6 * across / TEXT_HEIGHT)
    add_text(layer("label"), text, box.center(), size, rotation)

    half_long = 0.5 * CHAR_WIDTH * size * len(text) + 0.4 * size
    half_short = 0.5 * TEXT_HEIGHT * size + 0.2 * size
    if rotation == db.Trans.R0:
        half_width, half_height = half_long, half_short
    else:
        half_width, half_height = half_short, half_long
    center = box.center()
    layer("backdrop").insert(db.Box(int(center.x - half_width), int(center.y - half_height),
                                    int(center.x + half_width), int(center.y + half_height)))


def edge_point(die, edge):
    # maps a position along an edge and a distance out from the die to a point
    if edge == "W":
        return lambda along, out: db.Point(int(die.left - out), int(along))
    if edge == "E":
        return lambda along, out: db.Point(int(die.right + out), int(along))
    if edge == "N":
        return lambda along, out: db.Point(int(along), int(die.top + out))
    return lambda along, out: db.Point(int(along), int(die.bottom - out))


def draw_groups(layer, groups, die, scale):
    thin = max(1, int(scale))
    for group in groups:
        point = edge_point(die, group["edge"])
        bar = (TICK_PX + 8 + group["lane"] * LANE_PX) * scale
        first, last = group["positions"][0], group["positions"][-1]
        layer("lane").insert(db.Box(point(first, bar), point(last + thin, bar + thin)))
        for along in group["positions"]:
            layer("lane").insert(db.Box(point(along, bar - 2 * scale), point(along + thin, bar + 2 * scale)))
            layer("pin").insert(db.Box(point(along, 0), point(along + thin, TICK_PX * scale)))
        rotation, valign = LABEL_PLACEMENT[group["edge"]]
        add_text(layer("label"), group["text"], point(group["middle"], bar + 4 * scale), LABEL_PX * scale,
                 rotation, valign=valign)


def legend_items(strap_layers, supplies, has_partitions, keep_outs, unit, spare_count):
    items = [("density1", "standard cell density"), ("sram", "SRAM")]
    if has_partitions:
        items.append(("partition", "partition"))
    nets = "/".join(sorted(supplies))
    for name in UPPER_METALS:
        if name in strap_layers:
            items.append((name, "%s %s" % (name, nets)))
    items.append(("pin", "pins"))
    if spare_count:
        items.append(("spare", "spare group (%d)" % spare_count))
    for box in keep_outs:
        items.append(("keepout", "keep-out, empty %.0f x %.0f um" % (box.width() * unit, box.height() * unit)))
    return items


def legend_rows(items, title):
    rows = [[]]
    used = 0
    for kind, text in items:
        width = 16 + CHAR_WIDTH * LABEL_PX * len(text) + 12
        if rows[-1] and used + width > WIDTH - 20:
            rows.append([])
            used = 0
        rows[-1].append((kind, text, used))
        used += width
    return [[(None, title, 0)]] + rows


def draw_legend(layer, rows, left, top, scale):
    line = LEGEND_ROW_PX * scale
    for number, row in enumerate(rows):
        y = top - (number + 0.5) * line
        for kind, text, x in row:
            x = left + x * scale
            if kind is None:
                add_text(layer("label"), text, db.Point(int(x), int(y)), LABEL_PX * scale,
                         halign=db.HAlign.HAlignLeft)
                continue
            swatch = db.Box(int(x), int(y - 5 * scale), int(x + 12 * scale), int(y + 5 * scale))
            if kind in UPPER_METALS or kind == "pin":
                swatch = db.Box(int(x), int(y - 2 * scale), int(x + 12 * scale), int(y + 2 * scale))
            layer(kind).insert(swatch)
            add_text(layer("label"), text, db.Point(int(x + 16 * scale), int(y)), LABEL_PX * scale,
                     halign=db.HAlign.HAlignLeft)


def render(picture, layers, frame, width, height, image):
    view = lay.LayoutView()
    view.show_layout(picture, False)
    view.max_hier()
    view.clear_layers()
    for name in ORDER:
        info = picture.get_info(layers[name])
        fill, edge, dither, line = STYLE[name]
        node = lay.LayerPropertiesNode()
        node.source = "%d/%d@1" % (info.layer, info.datatype)
        node.name = name
        node.fill_color = fill
        node.frame_color = edge
        node.dither_pattern = dither
        node.width = line
        view.insert_layer(view.end_layers(), node)
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                       ("text-visible", "true"), ("text-font", FONT), ("apply-text-trans", "true"),
                       ("text-color", "#000000"), ("show-properties-as-tooltip", "false")):
        view.set_config(key, value)
    pixels = view.get_pixels_with_options(width, height, 1, 1, 0, frame)

    # count drawn pixels on a coarse grid, so a picture of nothing is never written
    background = pixels.pixel(0, 0)
    drawn = sum(1 for x in range(0, width, 4) for y in range(0, height, 4) if pixels.pixel(x, y) != background)
    if drawn < 0.05 * (width // 4) * (height // 4):
        fail("rendered picture of %s is nearly blank" % image)

    temporary = image + ".tmp"
    pixels.write_png(temporary)
    size = os.path.getsize(temporary)
    if size > SIZE_LIMIT:
        os.remove(temporary)
        fail("picture would take %d bytes, more than %d" % (size, SIZE_LIMIT))
    os.replace(temporary, image)
    return size


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("image")
    parser.add_argument("--keep-out", action="store_true", help="fail unless a keep-out is found")
    parser.add_argument("--spares", action="store_true", help="mark the spare groups, and fail unless some are found")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"))
    args = parser.parse_args()
    if not args.pdk_root:
        fail("PDK_ROOT is not set")

    kit = os.path.join(args.pdk_root, "ihp-sg13g2")
    metals, boundary = kit_layers(os.path.join(kit, "libs.tech", "klayout", "tech"))
    stdcells, logic, srams = kit_cells(os.path.join(kit, "libs.ref"))
    layout, top = read_gds(args.gds)
    if layer_index(layout, boundary) is None:
        fail("%s has no cell boundary layer %d/%d" % (args.gds, *boundary))

    die = outline(layout, top, boundary)
    cells, sram_boxes, partitions = find_blocks(layout, top, boundary, stdcells, srams)
    if not any(name in logic for name, _ in cells):
        fail("no standard cells of the kit placed in %s" % top.name)
    found, supplies = ports(layout, top, metals, die)
    if not found:
        fail("no port labels at the edge of %s" % top.name)
    if not supplies:
        fail("no supply pin labels inside %s" % top.name)
    keep_outs = keep_out(layout, top, boundary, die)
    if args.keep_out and not keep_outs:
        fail("no keep-out found in %s" % top.name)
    spares = spare_groups(layout, top, boundary) if args.spares else {}
    if args.spares and not spares:
        fail("no spare_* instances named in %s" % top.name)

    # scale and margins
    groups = port_groups(found, die)
    scale = die.width() / (WIDTH - 120.0)
    for _ in range(5):
        space = margins(assign_lanes(groups, die, scale))
        new_scale = die.width() / float(WIDTH - space["W"] - space["E"])
        if abs(new_scale - scale) < 1e-6 * scale:
            break
        scale = new_scale
    space = margins(assign_lanes(groups, die, scale))

    strap_layers = straps(layout, top, metals, set(supplies), STRAP_PX * scale)
    if not strap_layers:
        fail("no %s straps on %s in %s" % ("/".join(sorted(supplies)), ", ".join(UPPER_METALS), top.name))
    for net, pin_layers in sorted(supplies.items()):
        for name in sorted(pin_layers - set(strap_layers)):
            fail("%s pin of %s is on %s, which holds no supply straps" % (net, top.name, name))
    title = "%s final layout, %.2f x %.2f um" % (top.name, die.width() * layout.dbu, die.height() * layout.dbu)
    items = legend_items(strap_layers, supplies, bool(partitions), keep_outs, layout.dbu, len(spares))
    rows = legend_rows(items, title)
    legend_px = LEGEND_ROW_PX * len(rows) + 6
    height = int(round(die.height() / scale)) + space["N"] + space["S"] + legend_px
    frame = db.Box(int(die.left - space["W"] * scale), int(die.bottom - (space["S"] + legend_px) * scale),
                   int(die.right + space["E"] * scale), int(die.top + space["N"] * scale))

    # picture layout
    picture = db.Layout()
    picture.dbu = layout.dbu
    canvas = picture.create_cell("picture")
    layers = {name: picture.layer(number + 1, 0, name) for number, name in enumerate(ORDER)}

    def layer(name):
        return canvas.shapes(layers[name])

    covered = db.Region([box for _, box, _ in partitions + sram_boxes] + keep_outs)
    for level, region in enumerate(density(cells, logic, die, max(1, int(BIN_PX * scale)))):
        layer("density%d" % level).insert(region - covered)

    names = short_names([name for name, _, _ in partitions])
    for name, box, _ in partitions:
        layer("partition").insert(box)
        block_label(layer, names[name], box, scale)
    own = [(name, box) for name, box, at_level in sram_boxes if at_level]
    names = short_names([name for name, _ in own])
    for name, box, at_level in sram_boxes:
        layer("sram" if at_level else "partition_sram").insert(box)
    for name, box in own:
        block_label(layer, names[name], box, scale)

    for name, region in strap_layers.items():
        layer(name).insert(region)
    half = int(SPARE_PX * scale / 2)
    for box in spares.values():
        layer("spare").insert(db.Box(box.center(), box.center()).enlarged(half, half))
    for box in keep_outs:
        layer("keepout").insert(box)
        block_label(layer, "keep-out", box, scale)
    layer("die").insert(die)
    draw_groups(layer, groups, die, scale)
    draw_legend(layer, rows, die.left - space["W"] * scale + 10 * scale, die.bottom - space["S"] * scale, scale)

    size = render(picture, layers, frame.to_dtype(picture.dbu), WIDTH, height, args.image)
    print("layout_picture: %s, %d x %d px, %d bytes, %d partitions, %d SRAMs, straps on %s, %d port groups, %d keep-outs%s"
          % (args.image, WIDTH, height, size, len(partitions), len(own), " ".join(sorted(strap_layers)),
             len(groups), len(keep_outs), ", %d spare groups" % len(spares) if args.spares else ""))


if __name__ == "__main__":
    main()
