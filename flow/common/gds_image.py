"""Picture of a routed level from its GDS: gds_image.py GDS PNG [WIDTH]"""
import sys

import klayout.db as db
import klayout.lay as lay

gds, picture = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 640

# routing and supply layers drawn, lowest first
layers = [
    (20, 0x3060c0),
    (30, 0x30a060),
    (40, 0xc09030),
    (50, 0xa040a0),
    (60, 0x20a0a0),
    (70, 0xc04040),
    (80, 0x808080),
    (90, 0x505050),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds, False)
view.max_hier()
view.clear_layers()

for number, colour in layers:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.transparent = False
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)

layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(picture, width, height)
