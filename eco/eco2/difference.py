import os

import klayout.db as db
import klayout.lay as lay

# A window of a metal fix: the cells and Metal1 to Metal3 of the new layout in grey,
# with the shapes that the fix added in red and those it took away in blue, on each
# layer from Metal1 to Metal5 and their vias
old_file = os.environ["DIFFERENCE_OLD"]
new_file = os.environ["DIFFERENCE_NEW"]
left, bottom, right, top = (float(value) for value in os.environ["DIFFERENCE_BOX"].split())
width = int(os.environ.get("DIFFERENCE_WIDTH", "1200"))
layers = {"Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0),
          "Via3": (49, 0), "Metal4": (50, 0), "Via4": (66, 0), "Metal5": (67, 0)}
background = ("Metal1", "Metal2", "Metal3")


def flat_regions(path):
    layout = db.Layout()
    layout.read(path)
    top_cell = layout.top_cell()
    window = db.DBox(left, bottom, right, top).to_itype(layout.dbu)
    regions = {}
    for name, (number, datatype) in layers.items():
        index = layout.find_layer(number, datatype)
        region = db.Region()
        if index is not None:
            region = db.Region(top_cell.begin_shapes_rec_touching(index, window)) & db.Region(window)
        regions[name] = region
    outline = db.Region(top_cell.begin_shapes_rec_touching(layout.find_layer(189, 4), window)) \
        if layout.find_layer(189, 4) is not None else db.Region()
    return layout.dbu, regions, outline


dbu, old, _ = flat_regions(old_file)
_, new, cells = flat_regions(new_file)

picture = db.Layout()
picture.dbu = dbu
cell = picture.create_cell("difference")
added_count = 0
removed_count = 0
grey = picture.layer(1, 0)
boxes = picture.layer(2, 0)
added = picture.layer(3, 0)
removed = picture.layer(4, 0)
for name in background:
    cell.shapes(grey).insert(new[name])
cell.shapes(boxes).insert(cells)
for name in layers:
    more = new[name] - old[name]
    less = old[name] - new[name]
    cell.shapes(added).insert(more)
    cell.shapes(removed).insert(less)
    if not more.is_empty() or not less.is_empty():
        print(f"difference: {name} {more.area() * dbu * dbu:.2f} um2 added, {less.area() * dbu * dbu:.2f} um2 removed")
    added_count += more.count()
    removed_count += less.count()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(picture, False)
for layer, colour, pattern in ((grey, 0xd8d8d8, 0), (boxes, 0x909090, 1), (added, 0xe00000, 0), (removed, 0x0040ff, 0)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layer).layer}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(left, bottom, right, top))
height = int(width * (top - bottom) / (right - left))
view.save_image(os.environ["DIFFERENCE_PNG"], width, height)
print(f"difference: {added_count} shapes added, {removed_count} removed in {left} {bottom} {right} {top} um")
