# -----------------------------------------------------------------------------
# supply_vias.py : emtf_top supply via stacks clear of signal wires
# -----------------------------------------------------------------------------
# Run by the ECO stage on its routed database (FLOW_VARIANT=eco), after the
# route and before the flavour swaps; it rewrites 6_1_fill.odb in place.
#
# The grid joins each M2 rail to the M5 straps through a stack of vias whose
# pads on M3 and M4 are short bars, one every rail on every strap. On run
# emtf_top_14 the router laid a patch on M4 that ended 12 nm under such a pad
# with 1 nm of run, where M4 needs 24 nm, and its last pass did not see it;
# sign-off's routing and DRC checks did. The router's own remedy for a signal
# against a supply via (detailed_route -repair_pdn_vias) acts only on the
# markers that its passes report, which held none.
#
# This step takes every signal shape on M3 and M4 (wires and vias from the
# wire paths, patches from a DEF of the nets) and every pad of a supply stack
# below M5, and removes a stack, its vias and the short bars inside its
# outline, whose pad overlaps a signal shape or faces one over a positive run
# at less than the layer's spacing. Corner-to-corner distances and
# end-of-line rules are not tested here. A rail keeps its stacks on the
# neighbouring straps, 2.7 um away on either side; sign-off's grid and IR
# checks judge the grid that remains. More than EMTF_SUPPLY_VIA_LIMIT
# removals stop the stage, since that many would point to a fault in the route
# or the grid rather than to a stray patch.
import os
import re
import sys
import tempfile

import odb
from openroad import Design, Tech

LAYERS = ("M3", "M4")
STACK_VIA_LAYERS = ("M2", "M3", "M4", "M5")
BIN = 1000  # database units, 1 um in this kit


def say(text):
    print(f"[INFO FLW-0990] supply vias: {text}", flush=True)


def fail(text):
    print(f"[ERROR FLW-0991] supply vias: {text}", flush=True)
    sys.exit(1)


results = os.environ["RESULTS_DIR"]
database = os.path.join(results, "6_1_fill.odb")
if "EMTF_SUPPLY_VIA_LIMIT" not in os.environ:
    fail("EMTF_SUPPLY_VIA_LIMIT is not set (flow/emtf_top/config.mk)")
limit = int(os.environ["EMTF_SUPPLY_VIA_LIMIT"])

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def nm(length):
    return round(length * 1000 / dbu, 1)


db_tech = block.getDb().getTech()
spacing = {}
for name in LAYERS:
    layer = db_tech.findLayer(name)
    if layer is None:
        fail(f"no layer {name} in the technology")
    spacing[name] = layer.getSpacing()
    if spacing[name] <= 0:
        fail(f"layer {name} has no spacing rule")

# -----------------------------------------------------------------------------
# Pads of the supply stacks, binned
# -----------------------------------------------------------------------------
# A stack is every supply via of one net at one point whose layers lie within
# M2 to M5, one of them on the M2 rail; vias that join M4 pins of the SRAMs to
# their M5 straps touch no M2 and are left alone.
stacks = {}
stack_layers = {}
footprints = {}
pads = {}
pieces = {}
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                # Short bars on M3 and M4 that join a stack's vias belong to it
                name = box.getTechLayer().getName()
                if name in LAYERS:
                    rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    pieces.setdefault((net.getName(), rect[0] // BIN, rect[1] // BIN), []).append((rect, box))
                continue
            via = box.getTechVia() or box.getBlockVia()
            via_boxes = via.getBoxes()
            names = {b.getTechLayer().getName() for b in via_boxes
                     if b.getTechLayer().getType() == "ROUTING"}
            if not names or not names <= set(STACK_VIA_LAYERS):
                continue
            x, y = box.getViaXY()
            key = (net.getName(), x, y)
            stacks.setdefault(key, []).append(box)
            stack_layers.setdefault(key, set()).update(names)
            for b in via_boxes:
                corner = (b.xMin() + x, b.yMin() + y, b.xMax() + x, b.yMax() + y)
                old = footprints.get(key, corner)
                footprints[key] = (min(old[0], corner[0]), min(old[1], corner[1]),
                                   max(old[2], corner[2]), max(old[3], corner[3]))
                name = b.getTechLayer().getName()
                if name not in LAYERS:
                    continue
                rect = (b.xMin() + x, b.yMin() + y, b.xMax() + x, b.yMax() + y)
                for bx in range(rect[0] // BIN, rect[2] // BIN + 1):
                    for by in range(rect[1] // BIN, rect[3] // BIN + 1):
                        pads.setdefault((name, bx, by), []).append((rect, key))
for key in [key for key, names in stack_layers.items() if "M2" not in names]:
    del stacks[key]
if not stacks:
    fail("no supply via stack below M5 in the database")
say(f"{len(stacks)} supply stacks below M5 read")


def conflicts(layer, rect):
    """Stacks whose pad on layer overlaps rect or faces it closer than the spacing"""
    space = spacing[layer]
    found = set()
    for bx in range((rect[0] - space) // BIN, (rect[2] + space) // BIN + 1):
        for by in range((rect[1] - space) // BIN, (rect[3] + space) // BIN + 1):
            for pad, key in pads.get((layer, bx, by), ()):
                if key not in stacks:
                    continue
                gap_x = max(pad[0] - rect[2], rect[0] - pad[2])
                gap_y = max(pad[1] - rect[3], rect[1] - pad[3])
                if (gap_x < 0 and gap_y < space) or (gap_y < 0 and gap_x < space):
                    found.add((key, gap_x, gap_y))
    return found


# -----------------------------------------------------------------------------
# Signal shapes: wires and vias from the paths, patches from a DEF
# -----------------------------------------------------------------------------
hits = {}


def record(net_name, layer, rect, kind):
    for key, gap_x, gap_y in conflicts(layer, rect):
        hits.setdefault(key, []).append((net_name, layer, rect, kind, gap_x, gap_y))


shapes = 0
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            shapes += 1
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = path_shape.point.x(), path_shape.point.y()
                for b in via.getBoxes():
                    name = b.getTechLayer().getName()
                    if name in LAYERS:
                        record(net.getName(), name,
                               (b.xMin() + x, b.yMin() + y, b.xMax() + x, b.yMax() + y), "via")
            else:
                name = shape.getTechLayer().getName()
                if name in LAYERS:
                    box = shape.getBox()
                    record(net.getName(), name, (box.xMin(), box.yMin(), box.xMax(), box.yMax()), "wire")
if shapes == 0:
    fail("no signal wire in the database")

# Patches are RECT entries of a net's routing, which the wire paths leave out
patch_line = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+\s*)?\)\s+"
                        r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
patches = 0
with tempfile.TemporaryDirectory() as folder:
    def_path = os.path.join(folder, "nets.def")
    odb.write_def(block, def_path)
    if not os.path.isfile(def_path) or os.path.getsize(def_path) == 0:
        fail("the DEF of the routed database could not be written")
    in_nets = False
    net_name = None
    with open(def_path) as def_file:
        for line in def_file:
            text = line.strip()
            if text.startswith("NETS "):
                in_nets = True
                continue
            if text.startswith("END NETS"):
                break
            if not in_nets:
                continue
            if text.startswith("- "):
                net_name = text.split()[1]
            for found in patch_line.finditer(text):
                layer = found.group(1)
                patches += 1
                if layer not in LAYERS:
                    continue
                x, y = int(found.group(2)), int(found.group(3))
                dx1, dy1, dx2, dy2 = (int(found.group(i)) for i in range(4, 8))
                record(net_name, layer, (x + dx1, y + dy1, x + dx2, y + dy2), "patch")
if not in_nets:
    fail("the DEF of the routed database has no NETS section")
say(f"{shapes} signal path shapes and {patches} patches read")

# -----------------------------------------------------------------------------
# Removal
# -----------------------------------------------------------------------------
if len(hits) > limit:
    for key in sorted(hits)[:10]:
        say(f"stack of {key[0]} at ({key[1] / dbu:.3f}, {key[2] / dbu:.3f}) um: {hits[key][0]}")
    fail(f"{len(hits)} stacks face signal shapes, more than the limit of {limit}")
for key in sorted(hits):
    net_name, x, y = key
    for signal, layer, rect, kind, gap_x, gap_y in hits[key]:
        say(f"{net_name} stack at ({x / dbu:.3f}, {y / dbu:.3f}) um: {signal} {kind} on {layer} "
            f"({rect[0] / dbu:.3f}, {rect[1] / dbu:.3f}) to ({rect[2] / dbu:.3f}, {rect[3] / dbu:.3f}) um, "
            f"gaps {nm(gap_x)} and {nm(gap_y)} nm, spacing {nm(spacing[layer])} nm")
    boxes = list(stacks[key])
    foot = footprints[key]
    for bx in range(foot[0] // BIN - 1, foot[2] // BIN + 1):
        for by in range(foot[1] // BIN - 1, foot[3] // BIN + 1):
            for rect, box in pieces.get((net_name, bx, by), ()):
                if (rect[0] >= foot[0] and rect[1] >= foot[1]
                        and rect[2] <= foot[2] and rect[3] <= foot[3]):
                    boxes.append(box)
    say(f"{net_name} stack at ({x / dbu:.3f}, {y / dbu:.3f}) um: {len(stacks[key])} vias and "
        f"{len(boxes) - len(stacks[key])} bars removed")
    for box in boxes:
        odb.dbSBox.destroy(box)
say(f"{len(hits)} supply stacks removed")
design.writeDb(database)
