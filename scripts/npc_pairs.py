import os
import re
import sys

import klayout.db as db

# Lists the pairs of kit cells that break the nitride poly cut spacing
# (npc.2, 0.27 um) when they abut in a row, as "left right left_orient
# right_orient". The rule is checked on the merged NPC of the two cells,
# so a notch that the pair forms counts as well as a gap.
gds_file, lef_file, out_file = sys.argv[1:4]
spacing = 0.27

widths = {}
macro = None
with open(lef_file) as lef:
    for line in lef:
        match = re.match(r'\s*MACRO\s+(\S+)', line)
        if match:
            macro = match.group(1)
        match = re.match(r'\s*SIZE\s+([0-9.]+)\s+BY', line)
        if match and macro:
            widths[macro] = float(match.group(1))

layout = db.Layout()
layout.read(gds_file)
npc = layout.layer(95, 20)
dbu = layout.dbu
limit = int(round(spacing / dbu))

# Each cell's NPC in orientation R0 and mirrored about the y axis (MY). A
# flip about the x axis turns both cells of a row alike, so it adds nothing.
shapes = {}
for name, width in widths.items():
    cell = layout.cell(name)
    if cell is None:
        continue
    region = db.Region(cell.begin_shapes_rec(npc)).merged()
    if region.is_empty():
        continue
    w = int(round(width / dbu))
    shapes[name, 'R0'] = (region, w)
    shapes[name, 'MY'] = (region.transformed(db.Trans(db.Trans.M90, w, 0)), w)

def near(region, x, w):
    # only a cell whose NPC reaches within the spacing of that edge
    strip = db.Region(db.Box(x - limit, -10 * limit, x + limit, 10 * limit + 3000))
    return not (region & strip).is_empty()

lefts = [(key, value) for key, value in shapes.items() if near(value[0], value[1], value[1])]
rights = [(key, value) for key, value in shapes.items() if near(value[0], 0, value[1])]

pairs = []
for (left, left_orient), (left_region, left_width) in lefts:
    for (right, right_orient), (right_region, right_width) in rights:
        merged = (left_region + right_region.moved(left_width, 0)).merged()
        errors = merged.space_check(limit) + merged.notch_check(limit)
        own = left_region.space_check(limit).edges() + right_region.moved(left_width, 0).space_check(limit).edges()
        found = [error for error in errors.each()
                 if abs(error.first.p1.x - left_width) <= limit or abs(error.second.p1.x - left_width) <= limit
                 or abs(error.first.p2.x - left_width) <= limit or abs(error.second.p2.x - left_width) <= limit]
        if found:
            pairs.append((left, right, left_orient, right_orient))

with open(out_file, 'w') as out:
    for pair in sorted(pairs):
        out.write(' '.join(pair) + '\n')
print(f'npc_pairs: {len(pairs)} abutting pairs break npc.2, from {len(lefts)} left and {len(rights)} right cell views')
