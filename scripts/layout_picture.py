# Routed layout picture

# Run as: klayout -zz -r scripts/layout_picture.py -rd gds=6_final.gds -rd png=PICTURE.png
# Metal layers M2 to M9 are drawn with the platform's layer properties. M1 and
# the cell layers are left out, because at this size they only add noise.

import os

import pya

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LAYER_PROPERTIES = os.path.join(PLATFORM, "KLayout", "asap7.lyp")
SHOWN = ("M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9")

# Load the layout and its layer properties
width = int(globals().get("width", "1400"))
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(LAYER_PROPERTIES)
view.set_config("background-color", "#000000")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Show the routing layers only
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    words = node.name.split()
    node.visible = len(words) == 5 and words[3] in SHOWN and words[4] == "drawing"
    iterator.next()

# Draw the whole die
view.max_hier()
box = view.active_cellview().cell.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.resize(width, height)
view.zoom_box(box)
view.save_image(png, width, height)
print(f"layout_picture: wrote {png} at {width} x {height}")
