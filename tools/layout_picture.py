# ============================================================================
# layout_picture.py    Small layout picture from a box dump
# ============================================================================
import os
import re

import pya

boxes_file = os.environ["BOXES"]
png_file   = os.environ["PNG"]
width      = int(os.environ.get("WIDTH", "800"))

# Groups by instance name, first match wins
GROUPS = [
    ("partition", r"^u_port\d$",                  "#9fb4d8"),
    ("capture",   r"^u_capbuf\d",                 "#d87b7b"),
    ("state",     r"^u_state\d",                  "#c05050"),
    ("power",     r"^u_power\d",                  "#e0a0a0"),
    ("engine",    r"g_engine|u_goertzel",         "#3d7a3d"),
    ("picker",    r"u_picker|u_cordic",           "#b07d2a"),
    ("io",        r"u_rx_io",                     "#202020"),
    ("agent",     r"u_agent",                     "#7a4fa0"),
    ("config",    r"u_cfg|u_core_regs|u_sweep",   "#2a8fb0"),
    ("slot",      r"g_slot",                      "#3d7a3d"),
    ("regs",      r"u_regs",                      "#7a4fa0"),
    ("subtract",  r"u_subtract",                  "#2a8fb0"),
    ("capture",   r"u_capture",                   "#d87b7b"),
    ("other",     r".",                           "#9a9a9a"),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")

layers = {}
for index, (name, _, _) in enumerate(GROUPS):
    if name not in layers:
        layers[name] = layout.layer(index + 10, 0)
outline   = layout.layer(1, 0)
blockages = layout.layer(2, 0)
tree      = layout.layer(3, 0)
spares    = layout.layer(4, 0)

# Spare cells are drawn enlarged, so that each cluster shows at this scale
SPARE_MARGIN = 3.0

def to_box(values):
    x0, y0, x1, y1 = (int(round(float(v) / layout.dbu)) for v in values)
    return pya.Box(x0, y0, x1, y1)

with open(boxes_file) as handle:
    for line in handle:
        kind, name, *values = line.split()
        box = to_box(values)
        if kind == "tree":
            x0, y0, x1, y1 = (int(round(float(v) / layout.dbu)) for v in values)
            points = [pya.Point(x0, y0), pya.Point(x1, y1)]
            top.shapes(tree).insert(pya.Path(points, int(1.0 / layout.dbu)))
            continue
        if kind == "die":
            top.shapes(outline).insert(box)
        elif kind == "blockage":
            top.shapes(blockages).insert(box)
        elif kind == "cell" and name.startswith("spare_"):
            top.shapes(spares).insert(box.enlarged(int(SPARE_MARGIN / layout.dbu)))
        elif kind in ("cell", "macro"):
            for group, pattern, _ in GROUPS:
                if re.search(pattern, name):
                    top.shapes(layers[group]).insert(box)
                    break

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "picture"
view.clear_layers()

def add_layer(layer, color, pattern):
    info = layout.get_info(layer)
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = int(color[1:], 16)
    props.frame_color = int(color[1:], 16)
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)

add_layer(outline, "#000000", 1)
add_layer(blockages, "#f2d98c", 0)
seen = set()
for name, _, color in GROUPS:
    if name in seen:
        continue
    seen.add(name)
    add_layer(layers[name], color, 0)
add_layer(tree, "#000000", 0)
add_layer(spares, "#e000e0", 0)

view.max_hier()
die = top.bbox_per_layer(outline)
height = max(1, int(width * die.height() / die.width()))
view.zoom_box(pya.DBox(die.left * layout.dbu, die.bottom * layout.dbu,
                       die.right * layout.dbu, die.top * layout.dbu))
view.save_image(png_file, width, height)
