# -----------------------------------------------------------------------------
# spoil_floorplan_top.py : top floorplan with turned, moved macros and pins
# -----------------------------------------------------------------------------
# Usage: openroad -python -exit tests/cases/spoil_floorplan_top.py ODB OUT_DIR
import os
import re
import sys

import odb

source, out = sys.argv[1:3]
os.makedirs(out, exist_ok=True)
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
macros = {}
for inst in block.getInsts():
    match = re.match(r"(u_tile_\d|u_weight)\b", inst.getName())
    if inst.getMaster().isBlock() and match:
        macros[match.group(1)] = inst


# Macros are FIRM after the floorplan, so each is released for its change.
# Turning keeps the origin, so the outline is moved back to its corner.
def move(inst, orient, dx):
    left, bottom = inst.getBBox().xMin(), inst.getBBox().yMin()
    inst.setPlacementStatus("PLACED")
    inst.setOrient(orient)
    x, y = inst.getLocation()
    inst.setLocation(x + left - inst.getBBox().xMin() + dx, y + bottom - inst.getBBox().yMin())
    inst.setPlacementStatus("FIRM")


# South row in R0, facing away from the spine
for index in range(4, 8):
    move(macros[f"u_tile_{index}"], "R0", 0)

# Channel west of tile 3 widened to 14 um
move(macros["u_tile_3"], "R0", 4 * dbu)

# Weight SRAM mirrored
move(macros["u_weight"], "MY", 0)
odb.write_db(db, f"{out}/2_floorplan.odb")


# Pattern replaced exactly once in a copy
def spoil(text, pattern, replacement):
    text, count = re.subn(pattern, replacement, text)
    if count != 1:
        sys.exit(f"spoil_floorplan_top: '{pattern}' found {count} times")
    return text


# Link lanes constrained to the east edge
pins = open("flow/emtf_top/pins.tcl").read()
pins = spoil(pins, r"-region left:", "-region right:")
open(f"{out}/pins.tcl", "w").write(pins)

# Settings that name that script, route up to M8 and set 14 um channels
config = open("flow/emtf_top/config.mk").read()
config = spoil(config, r"(PRE_IO_PLACEMENT_TCL\s*=\s*)\S+", rf"\g<1>{out}/pins.tcl")
config = spoil(config, r"(MAX_ROUTING_LAYER\s*=\s*)M7", r"\g<1>M8")
config = spoil(config, r"(EMTF_CHANNEL\s*=\s*)10\b", r"\g<1>14")
open(f"{out}/config.mk", "w").write(config)
print(f"spoil_floorplan_top: database, pins.tcl and config.mk in {out}")
