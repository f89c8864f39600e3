import sys

import pya

design = "lag"
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options

# The kit's layer map puts every pin on its metal's drawing layer as well as
# on its pin layer, so the DRC deck sees the pin shapes as metal.
options.lefdef_config.map_file = layer_map

# The LEFs are named with full paths, because the technology file would look
# for them beside the DEF.
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lef_files.split()

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for gds in gds_files.split():
    layout.read(gds)

result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)

result.write(gds_file)
print(f"gds: wrote {gds_file} with {result.cells()} cells")
