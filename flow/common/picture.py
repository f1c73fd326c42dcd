# -----------------------------------------------------------------------------
# picture.py : small layout picture of a GDS for the records
# -----------------------------------------------------------------------------
# Usage: picture.py GDS LAYERS PNG [WIDTH] [--lef LEF ...]
import argparse
import os
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay
import numpy

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ROUTING = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")

# Colours
BACKGROUND = numpy.array([1.0, 1.0, 1.0])
CELLS = numpy.array([0.17, 0.36, 0.62])
WIRES = numpy.array([0.85, 0.55, 0.25])
OUTLINE = {"macro": 0x202020, "keepout": 0xc0202a}

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("layers", help="KLayout layer properties, for the GDS numbers of M1 to M7")
parser.add_argument("png")
parser.add_argument("width", nargs="?", type=int, default=900)
parser.add_argument("--lef", action="append", default=[], help="macro sizes and the tile's keep-out")
args = parser.parse_args()

# -----------------------------------------------------------------------------
# Macro sizes and keep-outs from the LEFs
# -----------------------------------------------------------------------------
sizes = {}
keepouts = {}
for path in args.lef:
    text = open(path).read()
    for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
        size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", match.group(2))
        if size:
            sizes[match.group(1)] = tuple(map(float, size.groups()))
        keepout = re.search(r'PROPERTY EMTF_KEEPOUT_PLACEMENT "([^"]+)"', match.group(2))
        if keepout:
            keepouts[match.group(1)] = db.DBox(*map(float, keepout.group(1).split()))

# Drawn routing layers
wanted = set()
for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+) drawing</name>", open(args.layers).read()):
    if match.group(3) in ROUTING:
        wanted.add((int(match.group(1)), int(match.group(2))))
if len(wanted) != len(ROUTING):
    sys.exit(f"picture: found {len(wanted)} of the {len(ROUTING)} routing layers in {args.layers}")

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
die = top.dbbox()
routing = [index for index in layout.layer_indexes()
           if (layout.get_info(index).layer, layout.get_info(index).datatype) in wanted]


# -----------------------------------------------------------------------------
# Cell and wire area of each cell, as centres and areas
# -----------------------------------------------------------------------------
def contents(cell):
    """Centres and areas of the standard cells in one cell, and its macros."""
    cells, macros = [], []
    for instance in cell.each_inst():
        master = instance.cell
        if master.name in sizes:
            macros.append(instance)
            continue
        if PHYSICAL.match(master.name) or "_ASAP7_" not in master.name:
            continue
        box = instance.dbbox()
        cells.append((box.center().x, box.center().y, box.area()))
    return numpy.array(cells).reshape(-1, 3), macros


def placed(points, instance):
    """Points of a macro's cell moved to where the instance puts them."""
    if not len(points):
        return points
    trans = instance.dcplx_trans
    moved = [trans * db.DPoint(x, y) for x, y in points[:, :2]]
    return numpy.column_stack([[point.x for point in moved], [point.y for point in moved], points[:, 2]])


cells, macros = contents(top)
inner = {}
for instance in macros:
    name = instance.cell.name
    if name not in inner:
        inner[name] = contents(instance.cell)[0]
    cells = numpy.vstack([cells, placed(inner[name], instance)])

# -----------------------------------------------------------------------------
# Density image
# -----------------------------------------------------------------------------
width = args.width
height = int(round(width * die.height() / die.width()))
pixel = die.width() / width


# Area share over a window of about 4 um, in a few steps, so that single cells
# do not speckle and the PNG stays small
window = max(1, int(round(2.0 / pixel)))


def smooth(grid, window, steps):
    """Mean of each pixel's window, in the given number of steps."""
    total = numpy.pad(grid, ((window, window), (window, window))).cumsum(0).cumsum(1)
    total = numpy.pad(total, ((1, 0), (1, 0)))
    span = 2 * window + 1
    mean = (total[span:, span:] - total[:-span, span:] - total[span:, :-span] + total[:-span, :-span]) / span ** 2
    return numpy.round(numpy.clip(mean, 0.0, 1.0) * steps) / steps


cell_area, _, _ = numpy.histogram2d(cells[:, 1], cells[:, 0], bins=[height, width],
                                    range=[[die.bottom, die.top], [die.left, die.right]], weights=cells[:, 2])
cell_share = smooth(cell_area / pixel ** 2, window, 8)

# Routing of every level, standard cells left out, as wire area per pixel
wire_area = numpy.zeros((height, width))
step = int(round(pixel / layout.dbu))
origin = db.Point(int(round(die.left / layout.dbu)), int(round(die.bottom / layout.dbu)))
for layer in routing:
    shapes = top.begin_shapes_rec(layer)
    shapes.unselect_cells("*_ASAP7_*")
    areas = db.Region(shapes).rasterize(origin, db.Vector(step, step), width, height)
    wire_area += numpy.array(areas, dtype=float)
wire_share = smooth(wire_area / step ** 2 / 2.0, max(1, window // 3), 3)
colour = BACKGROUND - 0.3 * wire_share[..., None] * (BACKGROUND - WIRES)
colour = colour - 0.8 * cell_share[..., None] * (colour - CELLS)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
text_size = round(die.width() / 70, 2)
image = lay.Image(width, height, db.DCplxTrans(pixel, 0, False, die.left, die.bottom),
                  list(colour[..., 0].ravel()), list(colour[..., 1].ravel()), list(colour[..., 2].ravel()))

# -----------------------------------------------------------------------------
# Macro and keep-out outlines with labels
# -----------------------------------------------------------------------------
sketch = db.Layout()
sketch.dbu = 0.001
sketch_top = sketch.create_cell("picture")
layers = {kind: sketch.layer(index + 1, 0) for index, kind in enumerate(OUTLINE)}
layers.update({"label_" + kind: sketch.layer(index + 1, 1) for index, kind in enumerate(OUTLINE)})


def outline(kind, box, label, beside=None):
    """Outline with its label inside, upright along a tall and narrow box, or
    beside a box too small to hold it, towards the middle of the enclosing box."""
    sketch_top.shapes(layers[kind]).insert(box)
    upright = box.height() > 2 * box.width()
    across = box.height() if upright else box.width()
    if beside:
        size = 0.6 * text_size
    else:
        size = min(text_size, 1.2 * across / max(len(label), 1), 0.4 * (box.width() if upright else box.height()))
    margin = 0.04 * across

    # Labels are drawn as polygons, at a size that fits the outline.
    glyphs = db.TextGenerator.default_generator().text(label, sketch.dbu, size)
    length = glyphs.bbox().width() * sketch.dbu
    if beside and box.center().x > beside.center().x:
        place = db.DCplxTrans(1.0, 0, False, box.left - margin - length, box.top - size)
    elif beside:
        place = db.DCplxTrans(1.0, 0, False, box.right + margin, box.bottom)
    elif upright:
        place = db.DCplxTrans(1.0, 90, False, box.left + margin + size, box.bottom + margin)
    else:
        place = db.DCplxTrans(1.0, 0, False, box.left + margin, box.top - margin - size)
    sketch_top.shapes(layers["label_" + kind]).insert(glyphs.transformed(
        db.CplxTrans(sketch.dbu).inverted() * place * db.CplxTrans(sketch.dbu)))


for instance in macros:
    name = instance.cell.name
    box = instance.dcplx_trans * db.DBox(0, 0, *sizes[name])
    label = instance.property(1) or name
    outline("macro", box, label.split("/")[0])
    if name in keepouts:
        outline("keepout", instance.dcplx_trans * keepouts[name], "keep-out", beside=box)
if top.name in keepouts:
    outline("keepout", keepouts[top.name], "keep-out")
sketch_top.shapes(layers["macro"]).insert(die)

# The outlines go through a scratch file, which is how LayoutView takes a layout.
with tempfile.TemporaryDirectory() as folder:
    path = os.path.join(folder, "outlines.oas")
    sketch.write(path)
    index = view.load_layout(path, True)
view.clear_layers()
view.insert_image(image)
for kind, layer in layers.items():
    info = sketch.get_info(layer)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
    properties.frame_color = OUTLINE[kind.replace("label_", "")]
    properties.fill_color = OUTLINE[kind.replace("label_", "")]
    properties.dither_pattern = 0 if kind.startswith("label_") else 1
    properties.width = 1 if kind.startswith("label_") else 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(die.enlarged(die.width() / 200, die.width() / 200))
view.save_image(args.png, width, height)
print(f"picture: {args.png}, {width} x {height} px, {len(cells)} cells and {len(macros)} macros drawn")
