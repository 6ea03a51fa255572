# Routing usage and placement density map

import csv
import os
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: region_map.py BINS.tsv PICTURE.png")
bins_path = sys.argv[1]
image_path = sys.argv[2]
shapes_path = bins_path[:-len(".tsv")] + ".macros.tsv" if bins_path.endswith(".tsv") else None

# Picture height in pixels, and gaps and marks in um
image_height = 900
panel_gap = 30.0
bar_width = 8.0
tick_step = 20.0
tick_length = 2.0

# Ten bands of 10% from dark to light (viridis), one for usage above 100%, and one for bins without a value
band_colours = [0x440154, 0x482878, 0x3e4989, 0x31688e, 0x26828e, 0x1f9e89, 0x35b779, 0x6ece58, 0xb5de2b, 0xfde725]
over_colour = 0xd62728
empty_colour = 0xd0d0d0
macro_colour = 0x000000
region_colour = 0xff2020


def band(value):
    if value > 1.0:
        return len(band_colours)
    return min(int(value * 10), len(band_colours) - 1)


# Read the bins
if not os.path.exists(bins_path):
    sys.exit(f"region map: no {bins_path}")
print(f"region map: reading {bins_path}")
with open(bins_path) as handle:
    bins = list(csv.DictReader(handle, delimiter="\t"))
if not bins or not {"x0", "y0", "x1", "y1", "density", "usage_all"} <= set(bins[0]):
    sys.exit(f"region map: no bins with density and usage_all in {bins_path}")
for entry in bins:
    for key in ("x0", "y0", "x1", "y1"):
        entry[key] = float(entry[key])

# Read the core, the west region and the macros, which the picture can go without
outlines = []
if shapes_path and os.path.exists(shapes_path):
    with open(shapes_path) as handle:
        for entry in csv.DictReader(handle, delimiter="\t"):
            outlines.append((entry["kind"], entry["name"],
                             db.DBox(float(entry["x0"]), float(entry["y0"]), float(entry["x1"]), float(entry["y1"]))))
    print(f"region map: {sum(kind == 'macro' for kind, _, _ in outlines)} macros from {shapes_path}")
else:
    print(f"region map: no {shapes_path}, so the picture has no macro outlines")

left = min(entry["x0"] for entry in bins)
bottom = min(entry["y0"] for entry in bins)
right = max(entry["x1"] for entry in bins)
top = max(entry["y1"] for entry in bins)
panel_width = right - left

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("region_map")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


def text(name, string, x, y, horizontal, vertical):
    label = db.DText(string, db.DTrans(db.DVector(x, y)))
    label.halign = horizontal
    label.valign = vertical
    cell.shapes(layer(name)).insert(label)


# Draw each panel's bins by band, with the value in the bins wide enough for two digits
panels = [("usage_all", "Routing usage, all layers (%)"), ("density", "Placement density (%)")]
for index, (key, title) in enumerate(panels):
    offset = index * (panel_width + panel_gap)
    for entry in bins:
        box = db.DBox(entry["x0"] + offset, entry["y0"], entry["x1"] + offset, entry["y1"])
        if entry[key] == "-":
            cell.shapes(layer("empty")).insert(box)
            continue
        value = float(entry[key])
        cell.shapes(layer(f"band{band(value)}")).insert(box)
        if entry["x1"] - entry["x0"] > 8.0:
            colour = "dark" if band(value) >= 6 and band(value) < len(band_colours) else "light"
            text(f"value_{colour}", f"{100 * value:.0f}", box.center().x, box.center().y,
                 db.HAlign.HAlignCenter, db.VAlign.VAlignCenter)

    # Outline the macros and the west region
    for kind, name, box in outlines:
        moved = box.moved(offset, 0)
        if kind == "macro":
            cell.shapes(layer("macro")).insert(moved)
        elif kind == "region":
            cell.shapes(layer("region")).insert(moved)
    cell.shapes(layer("frame")).insert(db.DBox(left + offset, bottom, right + offset, top))
    text("label", title, offset + (left + right) / 2, top + 9.0, db.HAlign.HAlignCenter, db.VAlign.VAlignCenter)

    # Mark the axes in um
    tick = tick_step * int(left / tick_step + 0.999)
    while tick <= right:
        cell.shapes(layer("frame")).insert(db.DBox(tick + offset - 0.2, bottom - tick_length, tick + offset + 0.2, bottom))
        text("label", f"{tick:.0f}", tick + offset, bottom - tick_length - 1.0, db.HAlign.HAlignCenter, db.VAlign.VAlignTop)
        tick += tick_step
    tick = tick_step * int(bottom / tick_step + 0.999)
    while tick <= top:
        cell.shapes(layer("frame")).insert(db.DBox(left + offset - tick_length, tick - 0.2, left + offset, tick + 0.2))
        text("label", f"{tick:.0f}", left + offset - tick_length - 1.0, tick, db.HAlign.HAlignRight, db.VAlign.VAlignCenter)
        tick += tick_step
    text("label", "x (um)", offset + (left + right) / 2, bottom - 12.0, db.HAlign.HAlignCenter, db.VAlign.VAlignTop)

# Draw the colour bar beside the second panel, one step a band
bar_left = right + panel_width + panel_gap + 14.0
step = (top - bottom) / (len(band_colours) + 2)
for index in range(len(band_colours) + 1):
    box = db.DBox(bar_left, bottom + index * step, bar_left + bar_width, bottom + (index + 1) * step)
    cell.shapes(layer(f"band{index}")).insert(box)
    cell.shapes(layer("frame")).insert(db.DBox(bar_left + bar_width, box.bottom - 0.2, bar_left + bar_width + 1.5,
                                               box.bottom + 0.2))
    label = f"{10 * index}" if index < len(band_colours) else "100"
    text("label", label, bar_left + bar_width + 2.5, box.bottom, db.HAlign.HAlignLeft, db.VAlign.VAlignCenter)
text("label", "above 100", bar_left + bar_width + 2.5, bottom + (len(band_colours) + 0.5) * step,
     db.HAlign.HAlignLeft, db.VAlign.VAlignCenter)
empty_box = db.DBox(bar_left, top - step * 0.8, bar_left + bar_width, top)
cell.shapes(layer("empty")).insert(empty_box)
text("label", "no value", bar_left + bar_width + 2.5, empty_box.center().y, db.HAlign.HAlignLeft,
     db.VAlign.VAlignCenter)
cell.shapes(layer("frame")).insert(db.DBox(bar_left, bottom, bar_left + bar_width,
                                           bottom + (len(band_colours) + 1) * step))

# Note the west region's colour and the bins' file under the panels
text("region_label", "west region", left, bottom - 12.0, db.HAlign.HAlignLeft, db.VAlign.VAlignTop)
text("label", os.path.basename(bins_path), right + panel_gap + panel_width, bottom - 12.0, db.HAlign.HAlignRight,
     db.VAlign.VAlignTop)

# Size the picture to hold the panels, the bar and the labels
view_box = db.DBox(left - 18.0, bottom - 20.0, bar_left + bar_width + 30.0, top + 16.0)
scale = image_height / view_box.height()
image_width = int(round(view_box.width() * scale))

# Render with one style a layer, fills first and frames and labels over them
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("text-color", "")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
styles = {f"band{index}": (colour, colour, 0, 0) for index, colour in enumerate(band_colours)}
styles[f"band{len(band_colours)}"] = (over_colour, over_colour, 0, 0)
styles.update({
    "empty": (empty_colour, empty_colour, 0, 0),
    "value_light": (0xffffff, 0xffffff, 0, 0),
    "value_dark": (0x000000, 0x000000, 0, 0),
    "macro": (macro_colour, macro_colour, 1, 1),
    "region": (region_colour, region_colour, 1, 2),
    "frame": (0x000000, 0x000000, 1, 1),
    "label": (0x000000, 0x000000, 0, 0),
    "region_label": (region_colour, region_colour, 0, 0),
})
order = [f"band{index}" for index in range(len(band_colours) + 1)] + list(styles)
for name in dict.fromkeys(order):
    if name not in layers:
        continue
    fill, frame, pattern, width = styles[name]
    info = layout.get_info(layers[name])
    properties = lay.LayerProperties()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(view_box)
view.save_image_with_options(image_path, image_width, image_height, 0, 1, 0, view_box, False)
print(f"region map: wrote {image_path}, {image_width} x {image_height} pixels")
