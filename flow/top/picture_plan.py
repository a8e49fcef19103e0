import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay
import odb

odb_file, png_file = sys.argv[1:3]

database = odb.dbDatabase.create()
odb.read_db(database, odb_file)
block = database.getChip().getBlock()
um = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_centre = (die.xMin() + die.xMax()) // 2

# PORTS
ports = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    match = re.fullmatch(r"(.*?)(\[(\d+)\])?", bterm.getName())
    for bpin in bterm.getBPins():
        pin = bpin.getBBox()
        if pin.xMin() <= die.xMin():
            edge = "west"
        elif pin.xMax() >= die.xMax():
            edge = "east"
        elif pin.yMax() >= die.yMax():
            edge = "north"
        else:
            edge = "south"
        group = ports.setdefault((edge, match.group(1)), {"points": [], "bits": 0, "clock": False})
        group["points"].append(((pin.xMin() + pin.xMax()) // 2, (pin.yMin() + pin.yMax()) // 2))
        group["clock"] |= bterm.getNet().getSigType() == "CLOCK"
        if match.group(3) is not None:
            group["bits"] = max(group["bits"], int(match.group(3)) + 1)
for (edge, name), group in ports.items():
    group["label"] = f"{name}[{group['bits'] - 1}:0]" if group["bits"] else name
    axis = 0 if edge in ("north", "south") else 1
    group["centre"] = sum(point[axis] for point in group["points"]) // len(group["points"])

# REGIONS
regions = []
for region in block.getRegions():
    boundary = region.getBoundaries()[0]
    cells = sum(len(group.getInsts()) for group in region.getGroups())
    side = "west" if (boundary.xMin() + boundary.xMax()) // 2 < die_centre else "east"
    regions.append({"name": region.getName(), "boxes": region.getBoundaries(), "side": side,
                    "lines": [f"{region.getName()} group", f"{cells:,} cells"]})

# SCALE
# KLayout's own font is drawn at a fixed pixel size, so the margins for the
# labels are set in pixels and the die takes the width that is left.
image_width = 1600
character_width = 13.3  # pixels at font size 3
line_pitch = 20
leader = 50


def margin(edge):
    lines = [group["label"] for (side, _), group in ports.items() if side == edge]
    lines += [line for region in regions if region["side"] == edge for line in region["lines"]]
    return max([len(line) for line in lines] + [0]) * character_width + leader + 30


left_px = margin("west")
right_px = margin("east")
scale = (image_width - left_px - right_px) / (die.dx() / um)


def px(count):
    return int(round(count / scale * um))


north = sorted((group for (edge, _), group in ports.items() if edge == "north"), key=lambda group: group["centre"])
north_rows = (len(north) + 1) // 2
top_px = 40 + north_rows * line_pitch + 28
bottom_px = 26 + 2 * 28
target = db.Box(die.xMin() - px(left_px), die.yMin() - px(bottom_px), die.xMax() + px(right_px), die.yMax() + px(top_px))

# LAYERS
# Listed from the bottom of the drawing up, with fill and frame colours.
styles = [
    ("die", 0xffffff, 0x202020),
    ("west", 0xd6e6f3, 0x4a86b8),
    ("centre", 0xe0f0d2, 0x5e9a3a),
    ("east", 0xfbe3c6, 0xc07a28),
    ("tile", 0xf0f0f0, 0x505050),
    ("cell", 0xc8c8c8, 0xc8c8c8),
    ("west_cell", 0x9cbcd8, 0x9cbcd8),
    ("centre_cell", 0xaccb92, 0xaccb92),
    ("east_cell", 0xe2b47e, 0xe2b47e),
    ("orient", 0x505050, 0x505050),
    ("pin_edge", 0xe08a00, 0xe08a00),
    ("clock_wire", 0xe4606e, 0xe4606e),
    ("clock_buffer", 0xb01024, 0x700010),
    ("clock_gate", 0xffffff, 0x900014),
    ("port", 0x1f4e99, 0x1f4e99),
    ("clock_port", 0xd0303f, 0xd0303f),
    ("leader", 0x909090, 0x909090),
    ("label_back", 0xffffff, 0xffffff),
    ("text", 0x202020, 0x202020),
    ("west_text", 0x2f6a9c, 0x2f6a9c),
    ("centre_text", 0x43782a, 0x43782a),
    ("east_text", 0x9c5a12, 0x9c5a12),
    ("port_text", 0x1f4e99, 0x1f4e99),
    ("clock_text", 0xb0182a, 0xb0182a),
]
outlined = ("die", "west", "centre", "east", "clock_gate")
picture = db.Layout()
picture.dbu = 1.0 / um
plan = picture.create_cell("rxeq_top_plan")
layer = {name: picture.layer(number + 1, 0) for number, (name, *_) in enumerate(styles)}


def box(name, x1, y1, x2, y2):
    plan.shapes(layer[name]).insert(db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))


def line(name, points, width):
    plan.shapes(layer[name]).insert(db.Path([db.Point(x, y) for x, y in points], width))


def dot(name, x, y, radius):
    plan.shapes(layer[name]).insert(db.Polygon.ellipse(db.Box(x - radius, y - radius, x + radius, y + radius), 16))


alignments = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter, "right": db.HAlign.HAlignRight}


def text(name, string, x, y, align="left"):
    label = db.Text(string, db.Trans(db.Point(x, y)))
    label.halign = alignments[align]
    label.valign = db.VAlign.VAlignCenter
    plan.shapes(layer[name]).insert(label)


# FLOORPLAN
box("die", die.xMin(), die.yMin(), die.xMax(), die.yMax())

# odb orientation as a KLayout rotation and mirror about the x axis
orientations = {
    "R0": (0, False), "R90": (1, False), "R180": (2, False), "R270": (3, False),
    "MX": (0, True), "MXR90": (1, True), "MY": (2, True), "MYR90": (3, True),
}
for tile in block.getInsts():
    if not tile.getMaster().isBlock():
        continue
    outline = tile.getBBox()
    box("tile", outline.xMin(), outline.yMin(), outline.xMax(), outline.yMax())
    rotation, mirror = orientations[tile.getOrient()]
    transform = db.Trans(rotation, mirror, *tile.getOrigin())

    # Pin edge, from the abstract's signal pins
    pins = db.Box()
    for mterm in tile.getMaster().getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                pins += transform * db.Box(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
    if pins.bottom <= outline.yMin():
        box("pin_edge", pins.left, outline.yMin(), pins.right, outline.yMin() + px(5))
    else:
        box("pin_edge", pins.left, outline.yMax() - px(5), pins.right, outline.yMax())

    # Origin corner of the abstract, mirrored with the tile
    size = px(18)
    plan.shapes(layer["orient"]).insert(transform * db.Polygon([db.Point(0, 0), db.Point(size, 0), db.Point(0, size)]))

    centre_x = (outline.xMin() + outline.xMax()) // 2
    centre_y = (outline.yMin() + outline.yMax()) // 2
    text("text", tile.getName(), centre_x, centre_y + px(line_pitch / 2), "centre")
    text("text", tile.getOrient(), centre_x, centre_y - px(line_pitch / 2), "centre")

# SPINE REGIONS
# A label that does not fit inside its region goes to the margin on the
# region's side, with a leader along the spine.
side_labels = {"west": [], "east": []}
for region in regions:
    name = region["name"]
    for boundary in region["boxes"]:
        box(name, boundary.xMin(), boundary.yMin(), boundary.xMax(), boundary.yMax())
    first = region["boxes"][0]
    label = ", ".join(region["lines"])
    width = px(len(label) * character_width)
    y = first.yMin() + px(14)
    if width + px(16) < first.xMax() - first.xMin():
        box("label_back", first.xMin() + px(4), y - px(10), first.xMin() + px(12) + width, y + px(10))
        text(f"{name}_text", label, first.xMin() + px(8), y)
    else:
        start = (first.xMin() + px(4), y) if region["side"] == "west" else (first.xMax() - px(4), y)
        side_labels[region["side"]].append({"centre": y, "start": start, "layer": f"{name}_text", "lines": region["lines"]})

# CELLS AND CLOCK TREE
clock_nets = [net for net in block.getNets() if net.getSigType() == "CLOCK"]
clock_drivers = set()
for net in clock_nets:
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            clock_drivers.add(iterm.getInst().getName())

for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() != "CORE":
        continue
    outline = inst.getBBox()
    x = (outline.xMin() + outline.xMax()) // 2
    y = (outline.yMin() + outline.yMax()) // 2
    if inst.getName() not in clock_drivers:
        group = inst.getGroup()
        name = "cell" if group is None else f"{group.getName()}_cell"
        box(name if name in layer else "cell", outline.xMin(), outline.yMin(), outline.xMax(), outline.yMax())
    elif master.getName().startswith("ICG"):
        box("clock_gate", x - px(3.5), y - px(3.5), x + px(3.5), y + px(3.5))
    else:
        dot("clock_buffer", x, y, px(2.6))

# Routed wires of the nets that feed buffers, gates and tile pins. The leaf
# nets to the registers are left out, since they would cover the spine.
path = odb.dbWirePath()
segment = odb.dbWirePathShape()
walker = odb.dbWirePathItr()
half = px(0.6)
for net in clock_nets:
    if net.getWire() is None:
        continue
    sinks = [iterm.getInst() for iterm in net.getITerms() if iterm.isInputSignal()]
    if not any(inst.getName() in clock_drivers or inst.getMaster().isBlock() for inst in sinks):
        continue
    walker.begin(net.getWire())
    while walker.getNextPath(path):
        while walker.getNextShape(segment):
            shape = segment.shape
            if shape.isVia():
                continue
            x1, y1, x2, y2 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
            if x2 - x1 > y2 - y1:
                box("clock_wire", x1, (y1 + y2) // 2 - half, x2, (y1 + y2) // 2 + half)
            else:
                box("clock_wire", (x1 + x2) // 2 - half, y1, (x1 + x2) // 2 + half, y2)

# PORT PINS
tick = px(10)
width = px(0.8)
for (edge, _), group in ports.items():
    name = "clock_port" if group["clock"] else "port"
    for x, y in group["points"]:
        if edge == "west":
            box(name, die.xMin() - tick, y - width, die.xMin(), y + width)
        elif edge == "east":
            box(name, die.xMax(), y - width, die.xMax() + tick, y + width)
        elif edge == "north":
            box(name, x - width, die.yMax(), x + width, die.yMax() + tick)
        else:
            box(name, x - width, die.yMin() - tick, x + width, die.yMin())
    if edge in side_labels:
        start = (die.xMin() - tick, group["centre"]) if edge == "west" else (die.xMax() + tick, group["centre"])
        side_labels[edge].append({"centre": group["centre"], "start": start,
                                  "layer": "clock_text" if group["clock"] else "port_text", "lines": [group["label"]]})

# SIDE LABELS
# Labels beside the west and east edges keep the order of what they name
# and are pushed apart where it crowds.
for edge, sign in (("west", -1), ("east", 1)):
    labels = sorted(side_labels[edge], key=lambda label: label["centre"])
    if not labels:
        continue
    placed = []
    for label in labels:
        height = px(len(label["lines"]) * line_pitch)
        if placed:
            lowest = placed[-1][0] + (placed[-1][1] + height) // 2
            placed.append((max(label["centre"], lowest), height))
        else:
            placed.append((label["centre"], height))
    shift = sum(label["centre"] - centre for label, (centre, _) in zip(labels, placed)) // len(labels)
    edge_x = die.xMin() if edge == "west" else die.xMax()
    for label, (centre, _) in zip(labels, placed):
        y = centre + shift
        end = (edge_x + sign * px(leader), y)
        bend = (edge_x + sign * px(leader - 20), label["start"][1])
        line("leader", [label["start"], bend, end], px(1))
        for index, string in enumerate(label["lines"]):
            row = y + px(line_pitch * ((len(label["lines"]) - 1) / 2 - index))
            text(label["layer"], string, end[0] + sign * px(6), row, "left" if sign > 0 else "right")

# North pins crowd into one channel, so their labels stand in two columns
# above it and a leader runs from each label down to its group.
if north:
    middle = sum(group["centre"] for group in north) // len(north)
    for index, group in enumerate(north):
        side = -1 if index < north_rows else 1
        row = index if side < 0 else index - north_rows
        y = die.yMax() + px(40 + (north_rows - 1 - row) * line_pitch)
        end = (middle + side * px(60), y)
        line("leader", [(group["centre"], die.yMax() + tick), end], px(1))
        name = "clock_text" if group["clock"] else "port_text"
        text(name, group["label"], end[0] + side * px(6), y, "left" if side > 0 else "right")

text("text", f"rxeq_top, routed, {die.dx() / um:.1f} x {die.dy() / um:.1f} um",
     target.left + px(16), die.yMax() + px(top_px - 16))


# LEGEND
def tile_swatch(x, y):
    box("tile", x, y - px(9), x + px(24), y + px(9))
    box("pin_edge", x, y - px(9), x + px(24), y - px(5))
    plan.shapes(layer["orient"]).insert(db.Polygon([db.Point(x, y + px(9)), db.Point(x + px(9), y + px(9)), db.Point(x, y)]))


def region_swatch(x, y):
    for index, name in enumerate(("west", "centre", "east")):
        box(name, x + px(8 * index), y - px(9), x + px(8 * index + 8), y + px(9))
        box(f"{name}_cell", x + px(8 * index + 2), y - px(2), x + px(8 * index + 6), y + px(2))


def scale_bar(x, y):
    box("text", x, y - px(1), x + 50 * um, y + px(1))
    box("text", x, y - px(5), x + px(1.5), y + px(5))
    box("text", x + 50 * um - px(1.5), y - px(5), x + 50 * um, y + px(5))


legend = [
    [("tile, with its pin edge and origin corner", tile_swatch),
     ("spine region and its cells", region_swatch),
     ("other cell", lambda x, y: box("cell", x + px(8), y - px(3), x + px(16), y + px(3)))],
    [("port pin", lambda x, y: box("port", x + px(2), y - px(1), x + px(22), y + px(1))),
     ("clock port", lambda x, y: box("clock_port", x + px(2), y - px(1), x + px(22), y + px(1))),
     ("clock buffer", lambda x, y: dot("clock_buffer", x + px(12), y, px(4))),
     ("clock gate", lambda x, y: box("clock_gate", x + px(8), y - px(3.5), x + px(15), y + px(3.5))),
     ("clock wire, leaf nets left out", lambda x, y: box("clock_wire", x, y - px(1), x + px(24), y + px(1)))],
]
for number, row in enumerate(legend):
    x = target.left + px(16)
    y = die.yMin() - px(26 + 28 * number)
    for label, swatch in row:
        swatch(x, y)
        text("text", label, x + px(32), y)
        x += px(32 + len(label) * character_width + 30)
    if number == 0:
        scale_bar(x, y)
        text("text", "50 um", x + 50 * um + px(8), y)

# IMAGE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("default-font-size", "3")
view.show_layout(picture, False)
view.clear_layers()
for name, fill, frame in styles:
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer[name]
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.width = 2 if name in outlined else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
image_height = int(round(image_width * target.height() / target.width()))
view.save_image_with_options(png_file, image_width, image_height, 0, 3, 0, target.to_dtype(picture.dbu), False)

# A text chunk after the header names the generator.
with open(png_file, "rb") as image:
    data = image.read()
note = b"Comment\0Generated by flow/top/picture_plan.py from the routed top database"
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
header_end = 8 + 25
with open(png_file, "wb") as image:
    image.write(data[:header_end] + chunk + data[header_end:])
