import os
import sys

import klayout.db as db

# OUTLINE
lef_file = os.environ["OUTLINE_LEF"]
gds_file = os.environ["OUTLINE_GDS"]
cell_name = os.environ["OUTLINE_CELL"]

size = None
inside = False
for line in open(lef_file):
    words = line.split()
    if words[:2] == ["MACRO", cell_name]:
        inside = True
    elif inside and words[:1] == ["SIZE"]:
        size = (float(words[1]), float(words[3]))
        break
if size is None:
    print(f"outline: FAIL no SIZE for {cell_name} in {lef_file}")
    sys.exit(1)

# SHAPES
layout = db.Layout()
layout.read(gds_file)
cell = layout.cell(cell_name)
if cell is None:
    print(f"outline: FAIL no cell {cell_name} in {gds_file}")
    sys.exit(1)

outline = db.DBox(0, 0, size[0], size[1])
checked = 0
outside = []
for index in layout.layer_indexes():
    box = cell.dbbox_per_layer(index)
    if box.empty():
        continue
    checked += 1
    if not outline.contains(box.p1) or not outline.contains(box.p2):
        outside.append(f"{layout.get_info(index)} {box}")

if checked == 0:
    print(f"outline: FAIL no shapes in {cell_name}")
    sys.exit(1)
for entry in outside:
    print(f"outline: layer {entry} reaches past {outline}")
verdict = "FAIL" if outside else "PASS"
print(f"outline: {verdict} {cell_name}, {checked} layers against {size[0]:.2f} x {size[1]:.2f} um")
sys.exit(1 if outside else 0)
