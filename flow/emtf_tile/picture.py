# -----------------------------------------------------------------------------
# picture.py : small layout picture of the tile from its GDS
# -----------------------------------------------------------------------------
import os
import sys

import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
layers = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()

# Routing layers only, so that the keep-out and the straps show
shown = {"M2", "M3", "M4", "M5", "M6"}
for node in view.each_layer():
    words = node.name.split()
    node.visible = len(words) >= 2 and words[-1] == "drawing" and words[-2] in shown

view.save_image(png, 640, 600)
print(f"picture: {png} written, {os.path.getsize(png)} bytes")
