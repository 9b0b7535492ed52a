import os
import re
import sys

import pya

design = os.environ["STREAM_TOP"]
tech = pya.Technology()
tech.load(os.environ["STREAM_TECH"])
options = tech.load_layout_options
config = options.lefdef_config

# LEFs are given by absolute path, since the technology file would look for them
# beside the DEF and drop every via it cannot resolve with a warning alone.
config.lef_files = os.environ["STREAM_LEFS"].split()
config.map_file = os.environ["STREAM_MAP"]
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["STREAM_DEF"], options)
top = layout.cell(design)
if top is None:
    sys.exit(f"stream: no cell {design} in the DEF")

# CELL VIEWS
# The DEF reader draws each LEF macro as an abstract, which the kit's and the blocks' GDS
# replace. Vias and the DEF's own fill stay.
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        continue
    cell.clear()
for gds in os.environ["STREAM_GDS"].split():
    layout.read(gds)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(layout.cell(design))

# CHECKS
empty = []
allowed = os.environ.get("STREAM_ALLOW_EMPTY", "")
for cell in merged.each_cell():
    if cell.name == design or not cell.is_empty():
        continue
    if allowed and re.match(allowed, cell.name):
        continue
    empty.append(cell.name)
if empty:
    sys.exit(f"stream: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}")

vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA_"))
via_instances = 0
for instance in merged.cell(design).each_inst():
    if instance.cell.name.startswith("VIA_"):
        via_instances += instance.size()
if via_instances == 0:
    sys.exit("stream: the top cell holds no via, so the LEFs were not read")
print(f"stream: {vias} via masters, {via_instances} via instances in {design}")

merged.write(os.environ["STREAM_OUT"])
print(f"stream: wrote {os.environ['STREAM_OUT']}")
