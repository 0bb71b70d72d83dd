# ============================================================================
# congestion_image.py
# Heat map of edec global-route usage per gcell
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay
import numpy


def fail(message):
    print(f"congestion_image: error: {message}", file=sys.stderr)
    sys.exit(1)


if len(sys.argv) != 4 or not sys.argv[-2].strip():
    fail("usage: congestion_image.py MAP.npz RUN IMAGE.png")
map_file, run, image = sys.argv[1:]
data = numpy.load(map_file)
grid_x = data["grid_x"]
grid_y = data["grid_y"]
total = data["total"]
banks = data["banks"]
die = data["die"]
if total.shape != (len(grid_y) - 1, len(grid_x) - 1) or numpy.all(numpy.isnan(total)):
    fail(f"{map_file} holds no usage map")

# ----------------------------------------------------------------------------
# Colour scale
# ----------------------------------------------------------------------------
# Usage is the guides' demand over the router's capacity, summed over M2
# to M7 in each gcell.
scale = [
    (0.00, 0.20, 0xffffcc),
    (0.20, 0.40, 0xffeda0),
    (0.40, 0.55, 0xfed976),
    (0.55, 0.70, 0xfeb24c),
    (0.70, 0.80, 0xfd8d3c),
    (0.80, 0.90, 0xf03b20),
    (0.90, 9.99, 0xbd0026),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("edec_congestion")
levels = numpy.digitize(numpy.nan_to_num(total, nan=0.0), [low for low, _, _ in scale[1:]])

# Runs of equal level along each row keep the regions small.
regions = [db.Region() for _ in scale]
for row in range(levels.shape[0]):
    y1, y2 = int(grid_y[row]), int(grid_y[row + 1])
    line = levels[row]
    starts = numpy.flatnonzero(numpy.diff(numpy.concatenate(([-1], line))) != 0)
    ends = numpy.concatenate((starts[1:], [len(line)]))
    for start, end in zip(starts, ends):
        regions[line[start]].insert(db.Box(int(grid_x[start]), y1, int(grid_x[end]), y2))
layer_of = []
for k, region in enumerate(regions):
    layer_of.append(layout.layer(k + 1, 0))
    top.shapes(layer_of[-1]).insert(region.merged())

# ----------------------------------------------------------------------------
# Banks, legend and title
# ----------------------------------------------------------------------------
outline = layout.layer(20, 0)
for x1, y1, x2, y2 in banks:
    top.shapes(outline).insert(db.Box(int(x1), int(y1), int(x2), int(y2)))
top.shapes(outline).insert(db.Box(*(int(v) for v in die)))

text = layout.layer(21, 0)
width = int(die[2] - die[0])
key = width // (len(scale) + 1)
legend_y = int(die[1]) - 24000
for k, (low, high, _) in enumerate(scale):
    x = int(die[0]) + k * key
    top.shapes(layer_of[k]).insert(db.Box(x, legend_y, x + key - 2000, legend_y + 8000))
    top.shapes(outline).insert(db.Box(x, legend_y, x + key - 2000, legend_y + 8000))
    label = f"{low:.0%} to {high:.0%}" if high < 1.0 else f"{low:.0%} and over"
    top.shapes(text).insert(db.Text(label, db.Trans(x, legend_y - 9000)))
top.shapes(text).insert(db.Text(
    f"Global-route demand over capacity on M2 to M7 per gcell, run {run}", db.Trans(int(die[0]), int(die[3]) + 4000)))

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for k, (_, _, colour) in enumerate(scale):
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer_of[k]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
# The text layer is drawn in the background colour, which hides the
# origin marks of the labels, and the labels take the view's text colour.
for index, colour in ((outline, 0x202020), (text, 0xffffff)):
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1
    properties.width = 2 if index == outline else 1
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.max_hier()
margin = 4.0
frame = db.DBox(die[0] / 1000 - margin, legend_y / 1000 - 14.0, die[2] / 1000 + margin, die[3] / 1000 + 14.0)
height = int(round(900 * frame.height() / frame.width()))
view.zoom_box(frame)
view.save_image(image, 900, height)
print(f"congestion_image: wrote {image}, 900 x {height}")
