# -----------------------------------------------------------------------------
# picture.py : small layout picture of a GDS for the records
# -----------------------------------------------------------------------------
import sys

import klayout.lay as lay

gds, layers, png = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 900
shown = ("M1 ", "M2 ", "M3 ", "M4 ", "M5 ", "M6 ", "M7 ")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, 0)
view.load_layer_props(layers)

# Drawn metal up to M7, so that the bump straps do not hide the floorplan
entry = view.begin_layers()
while not entry.at_end():
    props = entry.current()
    name = props.name.split(None, 3)[-1] if props.name else ""
    props.visible = name.startswith(shown) and name.endswith("drawing")
    view.set_layer_properties(entry, props)
    entry.next()
view.max_hier()
view.zoom_fit()

box = view.active_cellview().layout().top_cell().dbbox()
view.zoom_box(box)
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
