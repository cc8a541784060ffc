# Routed layout picture

# Run as: klayout -zz -r scripts/layout_picture.py -rd gds=6_final.gds -rd png=PICTURE.png
#         [-rd width=1800] [-rd window=X0,Y0,X1,Y1]
# The window, in um, draws one region instead of the whole die.

import math
import os
import re

import pya

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
BACKGROUND = 0x000000

# Signal layers bottom up, the dense M2 and M3 dimmed, then the power straps as outlines
LAYERS = [
    ("M2", 20, 0x1d3f99, False),
    ("M3", 30, 0x17702c, False),
    ("M4", 40, 0xffd21a, False),
    ("M5", 50, 0xff7a1a, False),
    ("M6", 60, 0xff2a6a, False),
    ("M7", 70, 0x1ae0ff, False),
    ("M8", 80, 0x707070, True),
    ("M9", 90, 0xa0a0a0, True),
]
MACRO = 0xffffff
POWER = 0x484848


def macro_size(name):
    """Read the macro's size from its LEF, since its GDS cell is empty."""
    path = os.path.join(PLATFORM, "lef", name + ".lef")
    if not os.path.exists(path):
        return None
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read())
    return (float(match.group(1)), float(match.group(2))) if match else None


width = int(globals().get("width", "1800"))
print("layout_picture: reading", gds)
view = pya.LayoutView()
index = view.load_layout(gds, False)
layout = view.cellview(index).layout()
top = layout.top_cell()
for option, value in (("background-color", "#%06x" % BACKGROUND), ("cell-box-visible", "false"),
                      ("grid-visible", "false"), ("text-visible", "false")):
    view.set_config(option, value)

# Outline the macros on a layer of their own
outline_layer = layout.layer(1000, 0)
sizes = {}
macros = 0
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes:
        sizes[name] = macro_size(name)
    size = sizes[name]
    if size is None:
        continue
    box = pya.DBox(0, 0, size[0], size[1]).transformed(instance.dcplx_trans)
    top.shapes(outline_layer).insert(box)
    macros += 1
print("layout_picture: %d macros outlined" % macros)

# Split the power grid from the signal wires
# The GDS carries no net names, so a shape counts as power by its size: at
# least 0.1 um wide (the M5 to M9 straps), or on M2 at least 20 um long and
# centred on a row boundary (the followpin rails). The rails are left out and
# the M5 to M7 straps are drawn dim. Merged semantics stay off so that
# touching wires are judged one by one.
ROW_HEIGHT = 0.27


def on_row_boundary(box):
    rows = (box.bottom + box.top) / 2 * layout.dbu / ROW_HEIGHT
    return abs(rows - round(rows)) < 0.01


power_layer = layout.layer(1100, 0)
shown = [("power", 1100, POWER, False)]
for name, number, colour, outlined in LAYERS:
    wires = pya.Region(top.shapes(layout.layer(number, 0)))
    wires.merged_semantics = False
    signal = wires.with_bbox_min(0.1 / layout.dbu, None, True)
    if name == "M2":
        signal = signal.with_bbox_max(20 / layout.dbu, None, True) + pya.Region(
            [wire for wire in signal.with_bbox_max(20 / layout.dbu, None, False).each()
             if not on_row_boundary(wire.bbox())])
    print("layout_picture: %s %d signal shapes, %d power shapes" % (name, signal.count(), wires.count() - signal.count()))
    if name in ("M5", "M6", "M7"):
        top.shapes(power_layer).insert(wires.with_bbox_min(0.1 / layout.dbu, None, False))
    if outlined:
        shown.append((name, number, colour, outlined))
    else:
        top.shapes(layout.layer(1000 + number, 0)).insert(signal)
        shown.append((name, 1000 + number, colour, outlined))

# Show the signal layers, the last one on top
view.clear_layers()
for name, number, colour, outlined in shown:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (number, index + 1)
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if outlined else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
properties = pya.LayerPropertiesNode()
properties.source = "1000/0@%d" % (index + 1)
properties.frame_color = MACRO
properties.dither_pattern = 1
properties.width = 3
view.insert_layer(view.end_layers(), properties)

# Frame the die or the window
if "window" in globals():
    x0, y0, x1, y1 = (float(value) for value in window.split(","))
    target = pya.DBox(x0, y0, x1, y1)
else:
    target = top.dbbox()
height = max(1, round(width * target.height() / target.width()))
print("layout_picture: drawing %.2f x %.2f um from (%.2f, %.2f) at %d x %d pixels"
      % (target.width(), target.height(), target.left, target.bottom, width, height))
view.max_hier()
layout_image = view.get_image_with_options(width, height, 0, 2, 0, target, False)

# Lay out the legend strip as shapes and texts
legend_height = 64
swatch = 30
legend = pya.Layout()
legend.dbu = 1.0
legend_top = legend.create_cell("LEGEND")
legend_view = pya.LayoutView()
legend_index = legend_view.show_layout(legend, False)
for option, value in (("background-color", "#%06x" % BACKGROUND), ("text-color", "#ffffff"),
                      ("text-visible", "true"), ("grid-visible", "false"), ("cell-box-visible", "false")):
    legend_view.set_config(option, value)


def legend_shape(shape, colour, outlined):
    layer = legend.layer(len(legend.layer_indexes()) + 1, 0)
    legend_top.shapes(layer).insert(shape)
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (legend.get_info(layer).layer, legend_index + 1)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if outlined else 0
    properties.width = 1
    legend_view.insert_layer(legend_view.end_layers(), properties)


# KLayout's renderer picks its fixed font by the resolution, and a third of a
# screen pixel gives 23 pixels per character. The text layers are drawn in the
# background colour to hide the text origin marks, and the text in white.
CHARACTER_WIDTH = 23
middle = legend_height // 2
x = 20
entries = [(name, colour, outlined) for name, _, colour, outlined in shown[1:] + shown[:1]] + [("macro", MACRO, True)]
for name, colour, outlined in entries:
    legend_shape(pya.Box(x, middle - swatch // 2, x + swatch, middle + swatch // 2), colour, outlined)
    text = pya.Text(name, pya.Trans(pya.Point(x + swatch + 10, middle)))
    text.valign = pya.Text.VAlignCenter
    legend_shape(text, BACKGROUND, False)
    x += swatch + 10 + CHARACTER_WIDTH * len(name) + 30

# Add a scale bar of a round length, at least a twentieth of the width
length = 10 ** math.floor(math.log10(target.width() / 10))
for step in (1, 2, 5, 10):
    if length * step >= target.width() / 20:
        length *= step
        break
bar = round(length * width / target.width())
label = f"{length:g} um"
legend_shape(pya.Box(width - 20 - bar, middle - 5, width - 20, middle + 5), 0xffffff, False)
text = pya.Text(label, pya.Trans(pya.Point(width - 30 - bar - CHARACTER_WIDTH * len(label), middle)))
text.valign = pya.Text.VAlignCenter
legend_shape(text, BACKGROUND, False)
legend_view.max_hier()
legend_image = legend_view.get_image_with_options(width, legend_height, 0, 1, 1 / 3,
                                                  pya.DBox(0, 0, width, legend_height), False)

# Join the layout and the legend
picture = pya.QImage(width, height + 2 + legend_height, pya.QImage.Format_RGB32)
picture.fill(0x606060)
painter = pya.QPainter(picture)
painter.drawImage(0, 0, layout_image)
painter.drawImage(0, height + 2, legend_image)
painter.end()

# Save with a palette, which keeps the whole die under 1 MB
picture.convertToFormat(pya.QImage.Format_Indexed8).save(png, "PNG", 0)
print("layout_picture: wrote %s at %d x %d pixels" % (png, picture.width(), picture.height()))
