# Placement picture from instance boxes

import sys
import klayout.db as db
import klayout.lay as lay

boxes_path = sys.argv[1] if len(sys.argv) > 1 else globals().get("boxes")
image_path = sys.argv[2] if len(sys.argv) > 2 else globals().get("image")

# Colours by unit, in the order they are tried
units = [
    ("g_cost_pipe", 0x1f77b4),
    ("u_cost_accumulator", 0xff7f0e),
    ("u_query_unit", 0x2ca02c),
    ("u_commit_unit", 0xd62728),
    ("u_cdf_update", 0x9467bd),
    ("u_context_unit", 0x8c564b),
    ("u_copy_engine", 0xe377c2),
    ("u_axil_regs", 0xbcbd22),
]
# With a third argument "pipes", each cost pipe gets a colour of its own, ahead of the list above
if len(sys.argv) > 3 and sys.argv[3] == "pipes":
    units = [(f"g_cost_pipe\\[{pipe}\\]", colour) for pipe, colour in
             enumerate((0x1f77b4, 0x17becf, 0x000080, 0x7fbfff))] + units
other_colour = 0x9a9a9a
macro_colour = 0x404040
pin_colour = 0x000000

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("placement")
layers = {}


def layer_for(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


# Draw each box on the layer of its kind or unit
print(f"picture: reading {boxes_path}")
with open(boxes_path) as handle:
    for line in handle:
        kind, name, x0, y0, x1, y1 = line.rstrip("\n").split("\t")
        box = db.Box(int(x0), int(y0), int(x1), int(y1))
        if kind == "cell":
            group = next((unit for unit, _ in units if name.startswith(unit)), "other")
        else:
            group = kind
        top.shapes(layer_for(group)).insert(box)

# Render with one fill colour a layer
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.load_layout  # keep a reference for older releases
view.show_layout(layout, False)
colours = dict(units)
colours.update({"other": other_colour, "macro": macro_colour, "pin": pin_colour, "tap": 0xd0d0d0, "die": 0xffffff})
for name, layer in layers.items():
    info = layout.get_info(layer)
    properties = lay.LayerProperties()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colours.get(name, other_colour)
    properties.frame_color = 0x000000 if name in ("die", "macro") else colours.get(name, other_colour)
    properties.dither_pattern = 0 if name != "die" else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image_path, 600, 950)
print(f"picture: wrote {image_path}")
