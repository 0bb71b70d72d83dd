# ============================================================================
# routed_image.py
# Picture of the routed edec, units and wires by layer
# ============================================================================

import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay
import numpy

from unit_colours import colours


def fail(message):
    print(f"routed_image: error: {message}", file=sys.stderr)
    sys.exit(1)


if len(sys.argv) != 5 or not sys.argv[-2].strip():
    fail("usage: routed_image.py BOXES WIRES RUN IMAGE.png")
boxes, wires, run, image = sys.argv[1:]

# ----------------------------------------------------------------------------
# Wire colours
# ----------------------------------------------------------------------------
# Each wire is drawn one pixel wide with the layer's opacity, so that the
# colour of a layer deepens with the number of its wires in a pixel.
wire_colours = {
    "M2": (0x1030a0, 0.025),
    "M3": (0x007040, 0.025),
    "M4": (0x8020a0, 0.04),
    "M5": (0xc05000, 0.08),
    "M6": (0x00a0b0, 0.08),
    "M7": (0xffe000, 0.10),
}
# The dense local layers are drawn as a smoothed density.
smoothed = {"M2", "M3"}
# Unit areas are lightened towards white so that the wires stay visible.
unit_lightening = 0.45
bank_colour = 0x303030
# Gaps between cells narrower than twice this (dbu) are closed, so that a
# unit is drawn as one area rather than as a speckle of cells.
unit_closing = 400
width = 900
# Pin stubs and jogs shorter than this are left out as noise.
minimum_pixels = 2

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("edec_routed")
unit_layers = {}
regions = {}
die = None
with open(boxes) as stream:
    for line in stream:
        kind, x1, y1, x2, y2 = line.split()
        box = db.Box(int(x1), int(y1), int(x2), int(y2))
        if kind == "die":
            die = box
            continue
        if kind not in colours:
            fail(f"unknown unit {kind} in {boxes}")
        regions.setdefault(kind, db.Region()).insert(box)
if die is None or not regions:
    fail(f"{boxes} holds no die or no cells")
for number, (name, region) in enumerate(sorted(regions.items())):
    unit_layers[name] = layout.layer(number + 1, 0)
    top.shapes(unit_layers[name]).insert(region.merged().sized(unit_closing).sized(-unit_closing))

# ----------------------------------------------------------------------------
# Legend and title
# ----------------------------------------------------------------------------
legend_layers = {name: layout.layer(100 + k, 0) for k, name in enumerate(wire_colours)}
outline = layout.layer(200, 0)
text = layout.layer(201, 0)
top.shapes(outline).insert(die)
key = die.width() // 8
legend_y = die.bottom - 16000
for k, name in enumerate(wire_colours):
    x = die.left + k * key
    top.shapes(legend_layers[name]).insert(db.Box(x, legend_y, x + 12000, legend_y + 6000))
    top.shapes(text).insert(db.Text(name, db.Trans(x + 15000, legend_y)))
top.shapes(text).insert(db.Text(f"Routed edec without fill, run {run}", db.Trans(die.left, die.top + 4000)))

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------
def lighten(colour, share):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [int(c + (255 - c) * share) for c in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def add_layer(view, index, colour, pattern, frame_width=1):
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = frame_width
    view.insert_layer(view.end_layers(), properties)


view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for name, index in unit_layers.items():
    colour, pattern = colours[name]
    add_layer(view, index, bank_colour if name == "bank" else lighten(colour, unit_lightening), pattern)
for name, index in legend_layers.items():
    add_layer(view, index, wire_colours[name][0], 0)
add_layer(view, outline, 0x202020, 1)
# Labels take the view's text colour, and their layer is drawn white to
# hide their origin marks.
add_layer(view, text, 0xffffff, 1)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.max_hier()

# The frame's aspect ratio is that of the picture, so a pixel maps to the
# layout by one scale in both directions.
dbu = layout.dbu
left = die.left * dbu - 4.0
right = die.right * dbu + 4.0
bottom = legend_y * dbu - 6.0
height = int(round(width * (die.top * dbu + 14.0 - bottom) / (right - left)))
scale = width / (right - left)
top_edge = bottom + height / scale
frame = db.DBox(left, bottom, right, top_edge)
view.zoom_box(frame)
pixels = view.get_pixels_with_options(width, height, 1, 1, 0.0, frame)
picture = numpy.frombuffer(pixels.to_bytes()[8:], dtype=numpy.uint32).reshape(height, width)
rgb = numpy.stack([(picture >> shift) & 0xff for shift in (16, 8, 0)], axis=-1).astype(float)

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------
segments = {name: [] for name in wire_colours}
with open(wires) as stream:
    for line in stream:
        name, x1, y1, x2, y2 = line.split()
        if name in segments:
            segments[name].append((int(x1), int(y1), int(x2), int(y2)))
for name in wire_colours:
    if not segments[name]:
        fail(f"{wires} holds no wire on {name}")

for name, (colour, opacity) in wire_colours.items():
    shapes = numpy.array(segments[name], dtype=numpy.float64) * dbu
    length = numpy.maximum(shapes[:, 2] - shapes[:, 0], shapes[:, 3] - shapes[:, 1])
    shapes = shapes[length * scale >= minimum_pixels]
    columns = numpy.clip(((shapes[:, [0, 2]] - left) * scale).astype(int), 0, width - 1)
    rows = numpy.clip(((top_edge - shapes[:, [3, 1]]) * scale).astype(int), 0, height - 1)
    horizontal = (shapes[:, 2] - shapes[:, 0]) >= (shapes[:, 3] - shapes[:, 1])
    # Runs are added as steps in one direction and summed along it.
    along_x = numpy.zeros((height, width + 1))
    along_y = numpy.zeros((height + 1, width))
    row_middle = (rows[:, 0] + rows[:, 1]) // 2
    column_middle = (columns[:, 0] + columns[:, 1]) // 2
    vertical = ~horizontal
    numpy.add.at(along_x, (row_middle[horizontal], columns[horizontal, 0]), 1)
    numpy.add.at(along_x, (row_middle[horizontal], columns[horizontal, 1] + 1), -1)
    numpy.add.at(along_y, (rows[vertical, 0], column_middle[vertical]), 1)
    numpy.add.at(along_y, (rows[vertical, 1] + 1, column_middle[vertical]), -1)
    count = numpy.cumsum(along_x, axis=1)[:, :width] + numpy.cumsum(along_y, axis=0)[:height, :]
    if name in smoothed:
        padded = numpy.pad(count, 1, mode="edge")
        count = sum(padded[r:r + height, c:c + width] for r in range(3) for c in range(3)) / 9.0
    alpha = (1.0 - (1.0 - opacity) ** count)[..., None]
    layer_rgb = numpy.array([(colour >> shift) & 0xff for shift in (16, 8, 0)], dtype=float)
    rgb = rgb * (1.0 - alpha) + layer_rgb * alpha
    print(f"routed_image: {name} {len(shapes)} of {len(segments[name])} segments drawn")

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The picture is written with a palette of 256 colours, fitted to its own
# colours in a few rounds, since full colour takes three times the room.
packed = numpy.clip(numpy.round(rgb / 8) * 8, 0, 255).astype(numpy.int64)
packed = (packed[..., 0] << 16) | (packed[..., 1] << 8) | packed[..., 2]
found, inverse, counts = numpy.unique(packed.ravel(), return_inverse=True, return_counts=True)
found_rgb = numpy.stack([(found >> shift) & 0xff for shift in (16, 8, 0)], axis=-1).astype(float)
palette = found_rgb[numpy.argsort(-counts)[:256]].copy()
for _ in range(6):
    nearest = numpy.argmin(((found_rgb[:, None, :] - palette[None, :, :]) ** 2).sum(-1), axis=1)
    for k in range(len(palette)):
        members = nearest == k
        if members.any():
            palette[k] = (found_rgb[members] * counts[members, None]).sum(0) / counts[members].sum()
palette = numpy.round(palette).astype(numpy.uint8)
nearest = numpy.argmin(((found_rgb[:, None, :] - palette[None, :, :]) ** 2).sum(-1), axis=1)
index = nearest[inverse].reshape(height, width).astype(numpy.uint8)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


scanlines = b"".join(b"\x00" + row.tobytes() for row in index)
with open(image, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
    stream.write(chunk(b"PLTE", palette.tobytes()))
    stream.write(chunk(b"IDAT", zlib.compress(scanlines, 9)))
    stream.write(chunk(b"IEND", b""))
print(f"routed_image: wrote {image}, {width} x {height}, {len(found)} colours in a palette of {len(palette)}")
