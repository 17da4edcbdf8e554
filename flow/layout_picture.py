"""Picture of the routed layout of cnr from its GDS, for the README and run records.

Run as: klayout -zz -r flow/layout_picture.py -rd gds=FILE -rd lyp=FILE -rd out=FILE.png
"""

import pya

gds = globals()["gds"]
out = globals()["out"]
lyp = globals().get("lyp", "")
width = int(globals().get("width", "1200"))

view = pya.LayoutView()
view.load_layout(gds, 0)
if lyp:
    view.load_layer_props(lyp)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()

# The die is 2:1, so the picture is too
layout = view.cellview(0).layout()
box = view.cellview(0).cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image(out, width, height)
print(f"layout picture {out}: {width} x {height}, die {box.width():.2f} x {box.height():.2f} um")
