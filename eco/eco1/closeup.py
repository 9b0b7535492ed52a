import os

import klayout.db as db
import klayout.lay as lay

# The cells of the ECO, outlined in red over the merged GDS
gds_file = os.environ["CLOSEUP_GDS"]
layers_file = os.environ["CLOSEUP_LYP"]
width = int(os.environ.get("CLOSEUP_WIDTH", "1600"))

layout = db.Layout()
layout.read(gds_file)
marker = layout.layer(db.LayerInfo(1000, 0, "eco cells"))
cell = layout.top_cell()
count = 0
boxes = []
with open(os.environ["CLOSEUP_CELLS"]) as cells:
    for line in cells:
        fields = line.split()
        if len(fields) != 6:
            raise SystemExit(f"closeup: unreadable line '{line.strip()}'")
        x0, y0, x1, y1 = (float(value) for value in fields[2:])
        cell.shapes(marker).insert(db.DBox(x0, y0, x1, y1))
        boxes.append((x0, y0, x1, y1))
        count += 1
if count == 0:
    raise SystemExit("closeup: no ECO cell listed")

# The window holds every new cell with 10 um around
margin = 10.0
left = min(box[0] for box in boxes) - margin
bottom = min(box[1] for box in boxes) - margin
right = max(box[2] for box in boxes) + margin
top = max(box[3] for box in boxes) + margin
marked = os.environ["CLOSEUP_PNG"] + ".gds"
layout.write(marked)

view = lay.LayoutView()
view.load_layout(marked, True)
view.load_layer_props(layers_file)
properties = lay.LayerPropertiesNode()
properties.source = "1000/0@1"
properties.fill_color = 0xff0000
properties.frame_color = 0xff0000
properties.dither_pattern = 0
properties.width = 2
view.insert_layer(view.end_layers(), properties)

# Active and poly show the rows of cells; the metal above is left out
shown = {"1/0", "5/0", "1000/0"}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    source = f"{node.source_layer}/{node.source_datatype}"
    node.visible = source in shown
    layer.next()
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_box(db.DBox(left, bottom, right, top))
height = int(width * (top - bottom) / (right - left))
view.save_image(os.environ["CLOSEUP_PNG"], width, height)
os.remove(marked)
print(f"closeup: {count} cells marked in {os.environ['CLOSEUP_PNG']}, {left} {bottom} {right} {top} um")
