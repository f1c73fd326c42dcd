# -----------------------------------------------------------------------------
# utilization.py : starting and final utilization of one level
# -----------------------------------------------------------------------------
# Usage: openroad -python -exit scripts/utilization.py LEVEL FLOORPLAN_ODB FINAL_ODB
import os
import re
import sys

import odb

# Starting utilization of the tile (specification, section 9.1), held with
# the tolerance of the placed floorplan check
TILE_CONFIG = "flow/emtf_tile/config.mk"
UTILIZATION_TOLERANCE = 1.5
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def setting(path, name):
    for line in open(path):
        match = re.match(rf"\s*export\s+{name}\s*=\s*(\S+)", line)
        if match:
            return float(match.group(1))
    raise SystemExit(f"FAIL: no {name} in {path}\nutilization: 0 passed, 1 failed")


def load(path):
    if not os.path.exists(path):
        raise SystemExit(f"FAIL: missing database {path}\nutilization: 0 passed, 1 failed")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        raise SystemExit(f"FAIL: cannot read {path}\nutilization: 0 passed, 1 failed")
    return db.getChip().getBlock()


def areas(block):
    """Standard-cell area and the area of blocks and macros, in um2."""
    dbu = block.getDbUnitsPerMicron()
    cells = blocks = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            blocks += area
        elif not PHYSICAL.match(master.getName()):
            cells += area
    return cells, blocks


def main(level, floorplan_path, final_path):
    floorplan = load(floorplan_path)
    final = load(final_path)
    dbu = final.getDbUnitsPerMicron()
    core = final.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    passed = failed = 0

    # Free core area, less the keep-out in the tile and the blocks in the top
    start_cells, blocks = areas(floorplan)
    final_cells, _ = areas(final)
    if level == "emtf_tile":
        keepout = setting(TILE_CONFIG, "EMTF_KEEPOUT")
        free = core_area - keepout * keepout
    else:
        free = core_area - blocks
    if start_cells <= 0 or free <= 0:
        print(f"FAIL: no cells or no free core area in {floorplan_path} and {final_path}")
        print("utilization: 0 passed, 1 failed")
        return 1
    start = 100.0 * start_cells / free
    placed = 100.0 * final_cells / free
    print(f"figure: {level} core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um, free {free:.0f} um2")
    print(f"figure: {level} starting utilization {start:.1f}% ({start_cells:.0f} um2)")
    print(f"figure: {level} final utilization {placed:.1f}% ({final_cells:.0f} um2, fill and taps left out)")

    # The specification sets the tile's starting utilization only
    if level == "emtf_tile":
        target = setting(TILE_CONFIG, "EMTF_UTILIZATION")
        if abs(start - target) <= UTILIZATION_TOLERANCE:
            passed += 1
            print(f"pass: starting utilization {start:.1f}% against {target:.0f}%")
        else:
            failed += 1
            print(f"FAIL: starting utilization {start:.1f}% against {target:.0f}%")
    else:
        print(f"note: the specification sets no utilization for {level}, so only the figures are given")
    print(f"utilization: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print("FAIL: usage: utilization.py LEVEL FLOORPLAN_ODB FINAL_ODB")
        sys.exit(1)
    sys.exit(main(*sys.argv[1:4]))
