"""Draws the routed layout from the final GDS as a PNG.

usage: routed_picture.py GDS PNG

Metal 1 to metal 5 are drawn in their own colours over the cells'
outlines, with the SRAMs' boundaries; the picture shows the whole die.
"""
import sys

import klayout.db as db
import klayout.lay as lay

# sky130 GDS layer and datatype of each drawn layer, and its colour
LAYERS = [
    ("met1", 68, 20, 0x3050ff),
    ("met2", 69, 20, 0xff40a0),
    ("met3", 70, 20, 0x30c030),
    ("met4", 71, 20, 0xffa020),
    ("met5", 72, 20, 0x9060ff),
    ("boundary", 235, 4, 0xffffff),
]

if len(sys.argv) != 3:
    sys.exit(__doc__)
gds, png = sys.argv[1], sys.argv[2]

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.clear_layers()
layout = view.cellview(index).layout()
seen = set()
for name, layer, datatype, colour in LAYERS:
    if layout.find_layer(layer, datatype) is None:
        sys.exit(f"routed_picture: {gds} has no {name} ({layer}/{datatype})")
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@{index + 1}"
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1 if name != "boundary" else 5
    props.transparent = True
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png, 2400, 1600)
print(f"routed_picture: wrote {png}")
