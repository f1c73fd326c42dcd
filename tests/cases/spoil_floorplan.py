# -----------------------------------------------------------------------------
# spoil_floorplan.py : placed tile with a misplaced pin, cell and chain
# -----------------------------------------------------------------------------
# Usage: openroad -python -exit tests/cases/spoil_floorplan.py RESULTS_DIR OUT_DIR
import os
import shutil
import sys

import odb

results, out = sys.argv[1], sys.argv[2]
os.makedirs(out, exist_ok=True)
shutil.copy(f"{results}/2_1_floorplan.odb", f"{out}/2_1_floorplan.odb")

db = odb.dbDatabase.create()
odb.read_db(db, f"{results}/3_place.odb")
block = db.getChip().getBlock()
die = block.getDieArea()

# Halo pin moved to the north edge
pin = block.findBTerm("halo_hi_out[0]").getBPins()[0]
box = pin.getBoxes()[0]
layer = box.getTechLayer()
odb.dbBox.destroy(box)
middle = (die.xMin() + die.xMax()) // 2
odb.dbBox_create(pin, layer, middle, die.yMax() - 84, middle + 24, die.yMax())

# Cell moved into the keep-out corner
cell = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
cell.setLocation(die.xMax() - 4000, die.yMax() - 4000)

# Chain cut at a flop's scan input
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
flops[len(flops) // 2].findITerm("SI").disconnect()

odb.write_db(db, f"{out}/3_place.odb")
