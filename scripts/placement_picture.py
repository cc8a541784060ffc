# Placement picture by unit

# Run as: openroad -python -exit scripts/placement_picture.py DATABASE.odb PICTURE.png
# Each standard cell is drawn in its unit's colour, macros in grey with their
# halo outline, and the pins as black marks on the die edge.

import struct
import sys
import zlib

import numpy
import odb
from openroad import Design, Tech

UNITS = [
    ("u_capture", (230, 25, 75)),
    ("u_samples", (245, 130, 48)),
    ("u_reset", (128, 0, 0)),
    ("u_config", (170, 110, 40)),
    ("stage[0]", (60, 180, 75)),
    ("stage[1]", (40, 150, 60)),
    ("stage[2]", (60, 180, 75)),
    ("stage[3]", (40, 150, 60)),
    ("stage[4]", (60, 180, 75)),
    ("stage[5]", (40, 150, 60)),
    ("stage[6]", (60, 180, 75)),
    ("stage[7]", (40, 150, 60)),
    ("u_fft", (0, 130, 200)),
    ("u_router", (70, 240, 240)),
    ("u_farrow/u_history", (145, 30, 180)),
    ("u_farrow", (240, 50, 230)),
    ("u_subbank", (255, 200, 25)),
    ("u_output", (250, 120, 120)),
]
OTHER = (160, 160, 160)
MACRO = (90, 90, 90)
SCALE = 8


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


def colour_of(name):
    name = name.replace("\\", "")
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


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
cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() != "CORE" or not inst.isPlaced():
        continue
    box(inst.getBBox(), colour_of(inst.getName()))
    cells += 1
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        bbox = inst.getBBox()
        box(bbox, MACRO)
        halo = odb.Rect(bbox.xMin() - 2 * dbu, bbox.yMin() - 2 * dbu, bbox.xMax() + 2 * dbu, bbox.yMax() + 2 * dbu)
        box(halo, (0, 0, 0), outline=True)

# Mark the pins
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            rect = odb.Rect(shape.xMin() - dbu // 2, shape.yMin() - dbu // 2, shape.xMax() + dbu // 2, shape.yMax() + dbu // 2)
            box(rect, (0, 0, 0))

# Frame the core
core = block.getCoreArea()
box(core, (0, 0, 0), outline=True)
write_png(picture, image)
print("placement_picture: %d cells drawn into %s (%d x %d pixels)" % (cells, picture, width, height))
