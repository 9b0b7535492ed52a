import os

import klayout.db as db
import klayout.lay as lay

# A window of the merged GDS, drawn with the kit's layer colours
gds_file = os.environ["CLOSEUP_GDS"]
layers_file = os.environ["CLOSEUP_LYP"]
left, bottom, right, top = (float(value) for value in os.environ["CLOSEUP_BOX"].split())
width = int(os.environ.get("CLOSEUP_WIDTH", "1200"))

view = lay.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(layers_file)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_box(db.DBox(left, bottom, right, top))
height = int(width * (top - bottom) / (right - left))
view.save_image(os.environ["CLOSEUP_PNG"], width, height)
print(f"closeup: {os.environ['CLOSEUP_PNG']} shows {left} {bottom} {right} {top} um")
