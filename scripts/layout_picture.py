# Routed layout picture from the GDS

import math
import os
import sys

import klayout.db as db
import klayout.lay as lay

gds_path = sys.argv[1]
image_path = sys.argv[2]
def_path = os.path.join(os.path.dirname(gds_path), "final.def")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")
layer_properties = os.path.join(platform, "KLayout/asap7.lyp")

# The kit has no layout for its SRAMs, so the GDS holds them as empty cells. Their names and outlines come from
# the DEF beside the GDS and from their LEF sizes.
if not os.path.exists(def_path):
    sys.exit(f"layout picture: no {def_path}, which must lie beside the GDS for the macro names and pins")

# Picture sizes, in um on the die and in pixels for the labels
image_height = 1000
margin = 3.0
pin_length = 3.0
pin_width = 0.4
character_width = 7.5
line_height = 13

# Show the cells by their active layer, which fill cells lack, under pale signal metals
cell_colour = 0x8c8c8c
metal_colours = {"M3": 0xf0c2c2, "M4": 0xc6e3be, "M5": 0xf9d6b0, "M6": 0xd6cae9, "M7": 0xdfc9c0}
macro_colour = 0x4f5b70
pin_colour = 0xc0392b


def placed_box(width, height, x, y, orientation):
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def lef_size(master):
    path = os.path.join(platform, "lef", f"{master}.lef")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    sys.exit(f"layout picture: no SIZE for {master} in {path}")


# Read the die, the macros and the signal pins from the DEF, which lists them ahead of its nets
print(f"layout picture: reading {def_path}")
units = 1000.0
die = None
macros = []
pins = []
section = None
statement = []
with open(def_path) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = db.DBox(float(words[2]) / units, float(words[3]) / units,
                              float(words[6]) / units, float(words[7]) / units)
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            continue
        if words[:2] == ["END", section]:
            if section == "PINS":
                break
            section = None
            continue
        statement += words
        if statement[-1] != ";":
            continue

        # Keep a placed SRAM or a placed signal pin
        place = next((i for i, word in enumerate(statement) if word in ("PLACED", "FIXED", "COVER")), None)
        if place is not None:
            x = float(statement[place + 2]) / units
            y = float(statement[place + 3]) / units
            orientation = statement[place + 5]
            if section == "COMPONENTS" and statement[2].startswith("fakeram"):
                width, height = lef_size(statement[2])
                macros.append((statement[1], statement[2], placed_box(width, height, x, y, orientation)))
            elif section == "PINS" and "POWER" not in statement and "GROUND" not in statement:
                pins.append((x, y))
        statement = []
if die is None or not macros:
    sys.exit(f"layout picture: no die area or no SRAM macros in {def_path}")
print(f"layout picture: {len(macros)} macros and {len(pins)} signal pins")

# Read the GDS, and drop the empty SRAM cells, which would show as bare frames with their cell names
print(f"layout picture: reading {gds_path}")
layout = db.Layout(True)
layout.read(gds_path)
top = layout.top_cell()
for instance in [instance for instance in top.each_inst() if instance.cell.name.startswith("fakeram")]:
    instance.delete()

# Size the picture to the die
view_box = die.enlarged(margin, margin)
scale = image_height / view_box.height()
image_width = int(math.ceil(view_box.width() * scale))

# Draw and label the macros
macro_layer = layout.layer(1000, 0)
inside_layer = layout.layer(1001, 0)
beside_layer = layout.layer(1002, 0)
plate_layer = layout.layer(1003, 0)
for name, master, box in macros:
    top.shapes(macro_layer).insert(box)

    # Name the macro by its wrapper, since the SRAM inside every wrapper is u_ram
    wrapper = name.rsplit(".", 1)[0]
    text = f"{wrapper}\n{master}"
    text_width = max(len(wrapper), len(master)) * character_width / scale
    text_height = 2 * line_height / scale
    if text_width < box.width() - 2 / scale:
        label = db.DText(text, db.DTrans(db.DVector(box.center().x, box.center().y)))
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        top.shapes(inside_layer).insert(label)
        continue

    # Put a wide label on a white plate on the side with room
    left = box.right + 1.0
    if left + text_width > die.right:
        left = box.left - 1.0 - text_width
    label = db.DText(text, db.DTrans(db.DVector(left, box.center().y)))
    label.halign = db.HAlign.HAlignLeft
    label.valign = db.VAlign.VAlignCenter
    top.shapes(beside_layer).insert(label)
    top.shapes(plate_layer).insert(db.DBox(left - 0.5, box.center().y - text_height / 2 - 0.5,
                                           left + text_width + 0.5, box.center().y + text_height / 2 + 0.5))

# Mark each signal pin with a short tick into the die from its edge
pin_layer = layout.layer(1004, 0)
die_layer = layout.layer(1005, 0)
for x, y in pins:
    distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
    edge = min(distances, key=distances.get)
    if edge == "west":
        tick = db.DBox(die.left, y - pin_width / 2, die.left + pin_length, y + pin_width / 2)
    elif edge == "east":
        tick = db.DBox(die.right - pin_length, y - pin_width / 2, die.right, y + pin_width / 2)
    elif edge == "south":
        tick = db.DBox(x - pin_width / 2, die.bottom, x + pin_width / 2, die.bottom + pin_length)
    else:
        tick = db.DBox(x - pin_width / 2, die.top - pin_length, x + pin_width / 2, die.top)
    top.shapes(pin_layer).insert(tick)
top.shapes(die_layer).insert(die)

# Show the signal metals above the M2 rails, each in one solid colour. Layer names read "19 / 0 M1 drawing".
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("text-color", "")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.load_layer_props(layer_properties)
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    words = properties.name.split()
    visible = len(words) >= 5 and words[3] in metal_colours and words[4] == "drawing"
    properties.visible = visible
    if visible:
        properties.fill_color = metal_colours[words[3]]
        properties.frame_color = metal_colours[words[3]]
        properties.dither_pattern = 0
    view.set_layer_properties(iterator, properties)
    iterator.next()

# Add the cells over the metals, then the drawn macros, labels, pins and die edge, in this order
active_layer = layout.layer(11, 0)
overlays = [
    (active_layer, cell_colour, cell_colour, 0),
    (macro_layer, macro_colour, 0x000000, 0),
    (inside_layer, 0xffffff, 0xffffff, 0),
    (plate_layer, 0xffffff, 0x000000, 0),
    (beside_layer, 0x000000, 0x000000, 0),
    (pin_layer, pin_colour, pin_colour, 0),
    (die_layer, 0x000000, 0x000000, 1),
]
for layer, fill, frame, pattern in overlays:
    info = layout.get_info(layer)
    properties = lay.LayerProperties()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

# Render with oversampling, so that thin wires blend instead of aliasing
view.max_hier()
view.zoom_box(view_box)
view.save_image_with_options(image_path, image_width, image_height, 0, 2, 0, db.DBox(), False)
print(f"layout picture: wrote {image_path}, {image_width} x {image_height} pixels")
