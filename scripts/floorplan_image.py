# ----------------------------------------------------------------------------
# floorplan_image.py - floorplan picture with flops coloured by unit
# ----------------------------------------------------------------------------

# Usage: klayout -zz -rd in_file=boxes.txt -rd out_file=X.png [-rd width=900]
#        -r scripts/floorplan_image.py
# The boxes come from floorplan_dump.tcl. Flat synthesis keeps the unit in
# the names of flops only, so gates are drawn in grey.

import pya

width = int(globals().get("width", "900"))

colours = {
    "other":     0x505050,
    "macro":     0xc0c0c0,
    "u_ingress": 0x4daf4a,
    "u_split":   0xa6d854,
    "u_xbar":    0xa6d854,
    "u_bank0":   0x377eb8,
    "u_bank1":   0x377eb8,
    "u_bank2":   0x80b1d3,
    "u_bank3":   0x80b1d3,
    "u_meta":    0x984ea3,
    "u_tracker": 0xe41a1c,
    "u_hazard":  0xff7f00,
    "u_release": 0xffd92f,
    "u_csr":     0xf781bf,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("zts")
layers = {unit: layout.layer(index, 0) for index, unit in enumerate(colours, 1)}
outline = layout.layer(100, 0)

# Boxes
for line in open(in_file):
    words = line.split()
    x1, y1, x2, y2 = (int(round(float(value) * 1000)) for value in words[1:5])
    if words[0] == "die":
        top.shapes(outline).insert(pya.Box(x1, y1, x2, y2))
        continue
    unit = words[0] if words[0] in layers else "other"
    top.shapes(layers[unit]).insert(pya.Box(x1, y1, x2, y2))

# Drawing order: gates, macros, then flops on top
view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for unit, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (list(colours).index(unit) + 1, index + 1)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
properties = pya.LayerPropertiesNode()
properties.source = "100/0@%d" % (index + 1)
properties.frame_color = 0x000000
properties.dither_pattern = 1
view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
box = view.box()
height = int(width * box.height() / box.width())
view.save_image(out_file, width, height)
print("floorplan_image.py: wrote %s (%d x %d)" % (out_file, width, height))
