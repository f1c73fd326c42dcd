# -----------------------------------------------------------------------------
# spoil_utilization.py : floorplan database with a quarter of its cells
# -----------------------------------------------------------------------------
# Usage: openroad -python -exit tests/cases/spoil_utilization.py ODB OUT_ODB
import sys

import odb

source, out = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# Three of every four standard cells removed, which leaves about 14%
removed = 0
for index, inst in enumerate(list(block.getInsts())):
    if not inst.getMaster().isBlock() and index % 4:
        odb.dbInst.destroy(inst)
        removed += 1
odb.write_db(db, out)
print(f"spoil_utilization: {removed} cells removed")
