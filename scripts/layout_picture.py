import csv
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, picture = sys.argv[1], sys.argv[2]

# unit groups and their colours
groups = [
    ("macro", 0x9a9a9a, lambda unit: unit == "macro"),
    ("transmit lanes", 0x2f7fd0, lambda unit: unit.startswith("u_tx_lane")),
    ("receive lanes", 0xd04a2f, lambda unit: unit.startswith("u_rx_lane")),
    ("transmit window", 0x38b048, lambda unit: unit == "u_tx_window"),
    ("receive window", 0xe0a020, lambda unit: unit == "u_rx_window"),
    ("arbiters", 0x9050c0, lambda unit: unit.startswith("u_tx_arb") or unit.startswith("u_rx_arb")),
    ("host side", 0x30c0c0, lambda unit: unit in ("u_tx_ingress", "u_rx_release", "u_tx_sched")),
    ("registers and tone map", 0xe070b0, lambda unit: unit in ("u_regs", "u_tonemap")),
    ("other", 0x606060, lambda unit: True),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("lag")
layers = [layout.layer(index + 1, 0) for index in range(len(groups) + 1)]
die_layer = layers[-1]

with open(boxes_file) as handle:
    for row in csv.reader(handle):
        unit = row[0]
        x0, y0, x1, y1 = (float(value) for value in row[1:5])
        box = db.DBox(x0, y0, x1, y1)
        if unit == "die":
            top.shapes(die_layer).insert(box)
            continue
        for index, (_, _, match) in enumerate(groups):
            if match(unit):
                top.shapes(layers[index]).insert(box)
                break

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
for index, (_, colour, _) in enumerate(groups):
    node = lay.LayerPropertiesNode()
    node.source = f"{index + 1}/0"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
node = lay.LayerPropertiesNode()
node.source = f"{len(groups) + 1}/0"
node.frame_color = 0x000000
node.dither_pattern = 1
view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(picture, 1200, 820)
