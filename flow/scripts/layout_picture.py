import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

text_path, image_path = sys.argv[1], sys.argv[2]
image_width = 900

# drawing layers, listed from the bottom of the stack up
styles = [
    ("die", 0x000000, 0x000000, 1, 2, "die"),
    ("core", 0x909090, 0x909090, 1, 1, "core"),
    ("row", 0xe4e4e4, 0xe4e4e4, 0, 0, "rows"),
    ("logic", 0x6b8fd6, 0x6b8fd6, 0, 1, "other logic"),
    ("tap", 0x707070, 0x707070, 0, 1, "tap"),
    ("buffer", 0x2ca02c, 0x2ca02c, 0, 1, "buffer/inverter"),
    ("flop", 0xe6550d, 0xe6550d, 0, 1, "flop"),
    ("halo", 0x7f6000, 0x7f6000, 1, 1, "halo"),
    ("routing_blockage", 0xd62728, 0xd62728, 9, 1, "routing blockage"),
    ("placement_blockage", 0xd62728, 0xd62728, 5, 2, "placement blockage"),
    ("clock_gate", 0xc0008f, 0xc0008f, 0, 2, "clock gate"),
    ("macro", 0x7f6000, 0xfff2cc, 0, 2, "macro"),
    ("pin", 0x000000, 0x000000, 0, 1, "pins"),
    ("label", 0x202020, 0x202020, 1, 1, None),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layer_of = {}
for number, (name, *_rest) in enumerate(styles, start=1):
    layer_of[name] = layout.layer(number, 0, name)


def add_box(layer, x1, y1, x2, y2):
    top.shapes(layer_of[layer]).insert(db.DBox(x1, y1, x2, y2))


def add_text(text, x, y, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignCenter):
    label = db.DText(text, db.DTrans(x, y))
    label.halign = halign
    label.valign = valign
    top.shapes(layer_of["label"]).insert(label)


def numbers(fields):
    return [float(value) for value in fields]


# records of the placement dump
design = ""
die = None
counts = {}
macros = []
blockage_layers = []
pins = []
pin_groups = {}
with open(text_path) as dump:
    for line in dump:
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "design":
            design = fields[1]
        elif kind == "die":
            die = numbers(fields[1:5])
            add_box("die", *die)
        elif kind == "core":
            add_box("core", *numbers(fields[1:5]))
        elif kind == "rows":
            counts["row"] = int(fields[5])
        elif kind == "row":
            add_box("row", *numbers(fields[1:5]))
        elif kind == "inst":
            category = fields[1]
            counts[category] = counts.get(category, 0) + 1
            box = numbers(fields[3:7])
            add_box(category, *box)
            if category == "macro":
                macros.append((fields[2].replace("\\", ""), box))
        elif kind == "halo":
            counts[kind] = counts.get(kind, 0) + 1
            add_box("halo", *numbers(fields[2:6]))
        elif kind == "placement_blockage":
            counts[kind] = counts.get(kind, 0) + 1
            add_box(kind, *numbers(fields[1:5]))
        elif kind == "routing_blockage":
            counts[kind] = counts.get(kind, 0) + 1
            blockage_layers.append(fields[1])
            add_box(kind, *numbers(fields[2:6]))
        elif kind == "pin":
            if fields[1] != "inside":
                pins.append((fields[1], numbers(fields[5:9])))
                pin_groups.setdefault(fields[1], set()).add(fields[4].split("\\[")[0])
        else:
            raise ValueError(f"unparsed line in {text_path}: {line.strip()}")
if die is None:
    raise ValueError(f"no die area in {text_path}")

die_x1, die_y1, die_x2, die_y2 = die
die_size = max(die_x2 - die_x1, die_y2 - die_y1)

# Pins are a few nanometres wide, so each is drawn as a marker standing out
# of its edge.
reach = die_size * 0.012
thickness = die_size * 0.0025
for edge, (x1, y1, x2, y2) in pins:
    x_mid = (x1 + x2) / 2
    y_mid = (y1 + y2) / 2
    if edge == "west":
        add_box("pin", die_x1 - reach, y_mid - thickness / 2, die_x1, y_mid + thickness / 2)
    elif edge == "east":
        add_box("pin", die_x2, y_mid - thickness / 2, die_x2 + reach, y_mid + thickness / 2)
    elif edge == "south":
        add_box("pin", x_mid - thickness / 2, die_y1 - reach, x_mid + thickness / 2, die_y1)
    else:
        add_box("pin", x_mid - thickness / 2, die_y2, x_mid + thickness / 2, die_y2 + reach)
counts["pin"] = len(pins)

for name, (x1, y1, x2, y2) in macros:
    add_text(name.replace(".", "\n."), (x1 + x2) / 2, (y1 + y2) / 2, db.HAlign.HAlignCenter)

# legend beside the die
legend_x = die_x2 + die_size * 0.05
step = die_size * 0.045
swatch = die_size * 0.025
y = die_y2 - swatch
add_text(f"{design} placement", legend_x, y + swatch / 2)
y -= step
for name, *_rest, title in reversed(styles):
    if title is None or name not in counts and name not in ("die", "core", "row"):
        continue
    add_box(name, legend_x, y, legend_x + swatch, y + swatch)
    label = title
    if name in counts:
        label += f" ({counts[name]})"
    if name == "routing_blockage":
        layers = sorted(set(blockage_layers), key=lambda layer: (len(layer), layer))
        levels = [int(layer[1:]) for layer in layers if layer[0] == "M" and layer[1:].isdigit()]
        if len(layers) > 2 and len(levels) == len(layers) and levels == list(range(levels[0], levels[0] + len(layers))):
            label += f" {layers[0]}-{layers[-1]}"
        else:
            label += " " + ",".join(layers)
    add_text(label, legend_x + swatch * 1.6, y + swatch / 2)
    y -= step
    if name == "pin":
        for edge in ("north", "south", "east", "west"):
            if edge not in pin_groups:
                continue
            prefixes = {}
            for base in pin_groups[edge]:
                prefixes.setdefault(base.split("_")[0], []).append(base)
            groups = sorted(bases[0] if len(bases) == 1 else f"{prefix}_*"
                            for prefix, bases in prefixes.items())
            for first in range(0, len(groups), 4):
                heading = f"{edge}:" if first == 0 else ""
                add_text(f"{heading:7}" + " ".join(groups[first:first + 4]), legend_x + swatch * 1.6, y + swatch / 2)
                y -= step * 0.7
legend_width = die_size * 0.5

# view
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("text-color", "#202020")
view.set_config("bitmap-oversampling", "1")
index = view.show_layout(layout, False)
view.clear_layers()
for name, frame, fill, pattern, width, _title in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer_of[name]).layer}/0@{index + 1}"
    node.name = name
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()

margin = die_size * 0.03
target = db.DBox(die_x1 - margin, min(die_y1 - margin, y), die_x2 + legend_width, die_y2 + margin)
image_height = round(image_width * target.height() / target.width())
view.save_image_with_options(image_path, image_width, image_height, 0, 0, 0, target, False)

# note the generator in a text chunk after the image header
with open(image_path, "rb") as image:
    png = image.read()
keyword_text = b"Comment\0Generated by flow/scripts/layout_picture.py (make picture)"
chunk = struct.pack(">I", len(keyword_text)) + b"tEXt" + keyword_text
chunk += struct.pack(">I", zlib.crc32(b"tEXt" + keyword_text) & 0xFFFFFFFF)
header_end = 8 + 8 + 13 + 4
with open(image_path, "wb") as image:
    image.write(png[:header_end] + chunk + png[header_end:])
