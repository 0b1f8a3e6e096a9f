"""Draw a placed level from image_boxes.tcl's boxes, one colour a unit: image.py BOXES PNG"""
import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture = sys.argv[1:]
colours = {
    "macro": 0x404040,
    "u_walker": 0x1f77b4,
    "u_decoder": 0xff7f0e,
    "u_rob": 0x2ca02c,
    "u_gather": 0xd62728,
    "u_output": 0x9467bd,
    "u_read_port": 0x8c564b,
    "u_bin_queue": 0xe377c2,
    "u_dispatch": 0x17becf,
    "u_read_arbiter": 0xbcbd22,
    "u_mask_cache": 0xff7f0e,
    "u_regs": 0x2ca02c,
    "u_reset": 0xd62728,
    "top": 0x7f7f7f,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {unit: layout.layer(number, 0) for number, unit in enumerate(colours, start=1)}
outline = layout.layer(100, 0)
with open(boxes) as stream:
    for line in stream:
        unit, *corners = line.split()
        box = db.Box(*map(int, corners))
        if unit == "die":
            top.shapes(outline).insert(db.Path([box.p1, db.Point(box.left, box.top), box.p2,
                                                db.Point(box.right, box.bottom), box.p1], 300))
        else:
            top.shapes(layers.get(unit, layers["top"])).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for unit, colour in colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(colours).index(unit) + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source = "100/0"
properties.fill_color = 0x000000
properties.frame_color = 0x000000
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 560, 500)
