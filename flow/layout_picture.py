"""Picture of the routed layout of cnr from its GDS, for the README and run records.

Run as: klayout -zz -r flow/layout_picture.py -rd gds=FILE -rd out=FILE.png [-rd width=PIXELS]
"""

import pya

gds = globals()["gds"]
out = globals()["out"]
width = int(globals().get("width", "1400"))

# Routing layers of the kit's GDS map, lowest first, each a colour
layers = [
    ("M2", 20, 0x4a90d9),
    ("M3", 30, 0x3fae5a),
    ("M4", 40, 0xd9a02b),
    ("M5", 50, 0xc2417a),
    ("M6", 60, 0x7b4fc2),
    ("M7", 70, 0x222222),
]

view = pya.LayoutView()
view.load_layout(gds, 0)
view.clear_layers()
for name, number, colour in layers:
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()

# The die is 2:1, so the picture is too
box = view.cellview(0).cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image(out, width, height)
print(f"layout picture {out}: {width} x {height}, die {box.width():.2f} x {box.height():.2f} um")
