# ============================================================================
# layout_image.py
# Picture of the placed edec, cells coloured by unit
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

from unit_colours import colours

boxes = sys.argv[1]
image = sys.argv[2]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("edec")
layers = {}
for number, name in enumerate(colours):
    layers[name] = layout.layer(number + 1, 0, name)

# Cells are merged by unit, since the viewer blackens a layer of a hundred
# thousand separate boxes.
regions = {name: db.Region() for name in colours}
with open(boxes) as stream:
    for line in stream:
        kind, x1, y1, x2, y2 = line.split()
        regions[kind].insert(db.Box(int(x1), int(y1), int(x2), int(y2)))
for name, region in regions.items():
    if name == "die":
        top.shapes(layers[name]).insert(region)
    else:
        top.shapes(layers[name]).insert(region.merged())

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for name, (colour, pattern) in colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layers[name]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, 900, 760)
