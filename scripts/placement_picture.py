# Placement picture by unit

# Run as: openroad -python -exit scripts/placement_picture.py DATABASE.odb PICTURE.png
# Each standard cell is drawn in its unit's colour, macros in grey with their
# halo outline, and the pins as black marks on the die edge. The legend is
# drawn in a strip below the die.

import struct
import sys
import zlib

import klayout.db
import klayout.lay
import numpy
import odb
from openroad import Design, Tech

UNITS = [
    ("u_capture", ("u_capture",), (230, 25, 75)),
    ("u_samples", ("u_samples",), (245, 130, 48)),
    ("u_reset", ("u_reset",), (128, 0, 0)),
    ("u_config", ("u_config",), (170, 110, 40)),
    ("stage[even].u_stage", ("stage[0]", "stage[2]", "stage[4]", "stage[6]"), (60, 180, 75)),
    ("stage[odd].u_stage", ("stage[1]", "stage[3]", "stage[5]", "stage[7]"), (40, 150, 60)),
    ("u_fft", ("u_fft",), (0, 130, 200)),
    ("u_router", ("u_router",), (70, 240, 240)),
    ("u_farrow/u_history", ("u_farrow/u_history",), (145, 30, 180)),
    ("u_farrow, rest", ("u_farrow",), (240, 50, 230)),
    ("u_subbank", ("u_subbank",), (255, 200, 25)),
    ("u_output", ("u_output",), (250, 120, 120)),
]
OTHER = ("top level, buffers", (160, 160, 160))
MACRO = ("register-file macro, halo", (90, 90, 90))
HALO = (0, 0, 0)
PIN = ("I/O pin", (0, 0, 0))
SCALE = 8

# Legend geometry in pixels
LEGEND_ROWS = 5
ROW_HEIGHT = 46
SWATCH = 34
MARGIN = 24
LEGEND_HEIGHT = LEGEND_ROWS * ROW_HEIGHT + 2 * MARGIN

# KLayout's renderer picks its fixed font by the resolution. A third of a
# screen pixel gives a font of 23 pixels pitch, which reads at half size.
FONT_RESOLUTION = 1 / 3
CHARACTER_WIDTH = 23


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[y].tobytes() for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def unit_of(name):
    name = name.replace("\\", "")
    for index, (_, prefixes, _) in enumerate(UNITS):
        if name.startswith(prefixes):
            return index
    return None


def swatch(layout, view, box, colour, pattern):
    layer = layout.layer(len(layout.layer_indexes()) + 1, 0)
    layout.top_cell().shapes(layer).insert(box)
    properties = klayout.lay.LayerPropertiesNode()
    properties.source = "%d/0@1" % layout.get_info(layer).layer
    properties.fill_color = (colour[0] << 16) | (colour[1] << 8) | colour[2]
    properties.frame_color = properties.fill_color
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)


def legend(entries, width):
    """Render the legend strip with KLayout and return it as an RGB array."""
    layout = klayout.db.Layout()
    layout.dbu = 1.0
    top = layout.create_cell("LEGEND")
    view = klayout.lay.LayoutView()
    view.show_layout(layout, False)
    for option, value in (("background-color", "#ffffff"), ("text-color", "#000000"),
                          ("text-visible", "true"), ("grid-visible", "false"),
                          ("cell-box-visible", "false")):
        view.set_config(option, value)

    # Place the entries column by column
    columns = [entries[start:start + LEGEND_ROWS] for start in range(0, len(entries), LEGEND_ROWS)]
    column_widths = [SWATCH + 16 + CHARACTER_WIDTH * max(len(label) for label, _, _ in column) for column in columns]
    gap = max(MARGIN, (width - 2 * MARGIN - sum(column_widths)) // max(1, len(columns) - 1))
    text_layer = layout.layer(1000, 0)
    x = MARGIN
    for column, column_width in zip(columns, column_widths):
        for row, (label, colour, is_macro) in enumerate(column):
            y = LEGEND_HEIGHT - MARGIN - (row + 1) * ROW_HEIGHT + (ROW_HEIGHT - SWATCH) // 2
            inset = 6 if is_macro else 0
            swatch(layout, view, klayout.db.Box(x + inset, y + inset, x + SWATCH - inset, y + SWATCH - inset), colour, 0)
            if is_macro:
                swatch(layout, view, klayout.db.Box(x, y, x + SWATCH, y + SWATCH), HALO, 1)
            text = klayout.db.Text(label, klayout.db.Trans(klayout.db.Point(x + SWATCH + 16, y + SWATCH // 2)))
            text.valign = klayout.db.Text.VAlignCenter
            top.shapes(text_layer).insert(text)
        x += column_width + gap

    # Frame the text layer in white, so that the text origin marks vanish and
    # only the text colour shows
    properties = klayout.lay.LayerPropertiesNode()
    properties.source = "1000/0@1"
    properties.frame_color = 0xFFFFFF
    view.insert_layer(view.end_layers(), properties)

    # Render at one pixel per unit
    view.max_hier()
    target = klayout.db.DBox(0, 0, width, LEGEND_HEIGHT)
    pixels = view.get_pixels_with_options(width, LEGEND_HEIGHT, 0, 1, FONT_RESOLUTION, target)
    strip = numpy.empty((LEGEND_HEIGHT, width, 3), dtype=numpy.uint8)
    for y in range(LEGEND_HEIGHT):
        for x in range(width):
            argb = pixels.pixel(x, y)
            strip[y, x] = ((argb >> 16) & 255, (argb >> 8) & 255, argb & 255)
    return strip


database, picture = sys.argv[1], sys.argv[2]
print("placement_picture: reading", database)
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / dbu * SCALE) + 1
height = int(die.dy() / dbu * SCALE) + 1
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)


def box(rect, colour, outline=False):
    x0 = int((rect.xMin() - die.xMin()) / dbu * SCALE)
    x1 = max(x0 + 1, int((rect.xMax() - die.xMin()) / dbu * SCALE))
    y0 = height - max(1, int((rect.yMax() - die.yMin()) / dbu * SCALE))
    y1 = height - int((rect.yMin() - die.yMin()) / dbu * SCALE)
    if outline:
        image[y0:y1, x0] = colour
        image[y0:y1, x1 - 1] = colour
        image[y0, x0:x1] = colour
        image[y1 - 1, x0:x1] = colour
    else:
        image[y0:y1, x0:x1] = colour


# Draw cells, then macros on top
counts = [0] * (len(UNITS) + 1)
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() != "CORE" or not inst.isPlaced():
        continue
    unit = unit_of(inst.getName())
    box(inst.getBBox(), OTHER[1] if unit is None else UNITS[unit][2])
    counts[len(UNITS) if unit is None else unit] += 1
macros = 0
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        bbox = inst.getBBox()
        box(bbox, MACRO[1])
        halo = odb.Rect(bbox.xMin() - 2 * dbu, bbox.yMin() - 2 * dbu, bbox.xMax() + 2 * dbu, bbox.yMax() + 2 * dbu)
        box(halo, HALO, outline=True)
        macros += 1

# Mark the pins
pins = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            rect = odb.Rect(shape.xMin() - dbu // 2, shape.yMin() - dbu // 2, shape.xMax() + dbu // 2, shape.yMax() + dbu // 2)
            box(rect, PIN[1])
            pins += 1

# Frame the core
core = block.getCoreArea()
box(core, (0, 0, 0), outline=True)
for (label, _, _), count in zip(UNITS, counts):
    print("placement_picture: %-20s %6d cells" % (label, count))
print("placement_picture: %-20s %6d cells" % (OTHER[0], counts[-1]))
print("placement_picture: %d macros, %d pin shapes" % (macros, pins))

# Add the legend for the units that have cells
entries = [(label, colour, False) for (label, _, colour), count in zip(UNITS, counts) if count]
if counts[-1]:
    entries.append((OTHER[0], OTHER[1], False))
if macros:
    entries.append((MACRO[0], MACRO[1], True))
if pins:
    entries.append((PIN[0], PIN[1], False))
print("placement_picture: drawing the legend of %d entries" % len(entries))
strip = legend(entries, width)
separator = numpy.zeros((2, width, 3), dtype=numpy.uint8)
image = numpy.concatenate((image, separator, strip))
write_png(picture, image)
print("placement_picture: %d cells drawn into %s (%d x %d pixels)" % (sum(counts), picture, image.shape[1], image.shape[0]))
