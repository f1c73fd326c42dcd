# -----------------------------------------------------------------------------
# check_floorplan.py : placed tile held to its floorplan and scan targets
# -----------------------------------------------------------------------------
# Usage: openroad -python -exit scripts/check_floorplan.py RESULTS_DIR
import re
import sys
import tomllib

import odb

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
CONFIG = "flow/emtf_tile/config.mk"
LIMITS = "signoff/emtf_tile.limits.toml"

ASPECT_RANGE = (1.0, 1.2)
UTILIZATION_TOLERANCE = 1.5
PLACED_UTILIZATION_MAX = 75.0
CHAIN_SPREAD = 1

EDGE_OF_PREFIX = [
    ("halo_lo_", "west"),
    ("halo_hi_", "east"),
    ("hit_", "south"),
    ("swp_", "south"),
    ("cfg_", "south"),
    ("cand_", "south"),
    ("tile_id", "south"),
    ("scan_", "south"),
    ("core_clk", "south"),
    ("core_rst_n", "south"),
]

MIRRORED = [("halo_hi_out", "halo_lo_in"), ("halo_hi_in", "halo_lo_out")]
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4"]
SUPPLY_PIN_LAYER = "M6"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def flow_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, text):
        if condition:
            self.passed += 1
            print(f"pass: {text}")
        else:
            self.failed += 1
            print(f"FAIL: {text}")


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def covers(outer, inner):
    return (outer.xMin() <= inner.xMin() and outer.yMin() <= inner.yMin()
            and outer.xMax() >= inner.xMax() and outer.yMax() >= inner.yMax())


def cell_area(block, dbu, skip_taps):
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if skip_taps and master.getName().startswith("TAPCELL"):
            continue
        area += master.getWidth() * master.getHeight() / dbu / dbu
    return area


def pin_edge(box, die):
    if box.yMin() == die.yMin():
        return "south"
    if box.yMax() == die.yMax():
        return "north"
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    return "inside"


# Next scan flop after a flop's QN, through any buffers that repair inserted
def chain_successor(net):
    pending = [net] if net is not None else []
    successors = []
    ports = []
    while pending:
        net = pending.pop()
        ports += [term.getName() for term in net.getBTerms() if term.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                successors.append(inst)
            elif re.match(r"(BUF|HB)", inst.getMaster().getName()):
                pending.append(inst.findITerm("Y").getNet())
    if len(successors) == 1 and not ports:
        return successors[0], None
    if not successors and len(ports) == 1:
        return None, ports[0]
    return None, None


def main(results):
    settings = flow_settings(CONFIG)
    limits = tomllib.load(open(LIMITS, "rb"))
    report = Report()

    floorplan = load(f"{results}/2_1_floorplan.odb")
    block = load(f"{results}/3_place.odb")
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    width = die.dx() / dbu
    height = die.dy() / dbu

    # Die
    aspect = width / height
    report.check(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
                 f"die {width:.2f} x {height:.2f} um, aspect {aspect:.3f} within {ASPECT_RANGE}")

    # Utilization
    keepout = float(settings["EMTF_KEEPOUT"])
    free_area = core.dx() * core.dy() / dbu / dbu - keepout * keepout
    target = float(settings["EMTF_UTILIZATION"])
    start = 100.0 * cell_area(floorplan, dbu, True) / free_area
    report.check(abs(start - target) <= UTILIZATION_TOLERANCE,
                 f"floorplan utilization {start:.1f}% against {target:.0f}%")
    placed = 100.0 * cell_area(block, dbu, False) / free_area
    report.check(placed <= PLACED_UTILIZATION_MAX,
                 f"placed utilization {placed:.1f}% at most {PLACED_UTILIZATION_MAX:.0f}%")

    # Keep-out
    size = round(keepout * dbu)
    corner = odb.Rect(die.xMax() - size, die.yMax() - size, die.xMax(), die.yMax())
    report.check(any(covers(blockage.getBBox(), corner) and not blockage.isSoft()
                     for blockage in block.getBlockages()),
                 "hard placement blockage over the north-east keep-out")
    for layer in KEEPOUT_LAYERS:
        report.check(any(obstruction.getBBox().getTechLayer().getName() == layer
                         and covers(obstruction.getBBox(), corner)
                         for obstruction in block.getObstructions()),
                     f"{layer} routing blockage over the keep-out")
    intruders = [inst.getName() for inst in block.getInsts() if overlaps(inst.getBBox(), corner)]
    report.check(not intruders, f"no cell in the keep-out {intruders[:3]}")
    rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), corner)]
    report.check(not rows, f"no row in the keep-out {rows[:3]}")
    shapes = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is None or box.isVia():
                    continue
                if layer.getName() in KEEPOUT_LAYERS and overlaps(box, corner):
                    shapes.append(f"{net.getName()} {layer.getName()}")
    report.check(not shapes, f"no supply metal on M1 to M4 in the keep-out {shapes[:3]}")

    # Pins
    misplaced = []
    positions = {}
    top_layer = limits["routing"]["top_layer"]
    high_pins = []
    for term in block.getBTerms():
        name = term.getName()
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        if term.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for box in boxes}
            report.check(layers == {SUPPLY_PIN_LAYER},
                         f"{name} pins on {sorted(layers)}")
            continue
        if not boxes:
            misplaced.append(f"{name} unplaced")
            continue
        box = boxes[0]
        edge = pin_edge(box, die)
        expected = next((side for prefix, side in EDGE_OF_PREFIX if name.startswith(prefix)), None)
        if edge != expected:
            misplaced.append(f"{name} on {edge}, not {expected}")
        if overlaps(box, corner) or (edge in ("east", "west") and box.yMax() > corner.yMin()):
            misplaced.append(f"{name} beside the keep-out")
        if LAYERS.index(box.getTechLayer().getName()) > LAYERS.index(top_layer):
            high_pins.append(name)
        positions[name] = box
    report.check(not misplaced, f"every signal pin on its edge {misplaced[:4]}")
    report.check(not high_pins, f"signal pins at or below {top_layer} {high_pins[:3]}")
    unmatched = []
    for east, west in MIRRORED:
        for name, box in positions.items():
            if name.startswith(east):
                partner = positions.get(west + name[len(east):])
                if partner is None or partner.yMin() != box.yMin():
                    unmatched.append(name)
    report.check(not unmatched, f"halo pins face their neighbour's across the channel {unmatched[:3]}")

    # Routing layers
    report.check(settings["MAX_ROUTING_LAYER"] == top_layer,
                 f"flow routes up to {settings['MAX_ROUTING_LAYER']}, the specification's {top_layer}")

    # Scan chains
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    chains = int(settings["EMTF_SCAN_CHAINS"])
    lengths = []
    seen = set()
    broken = []
    for index in range(chains):
        term = block.findBTerm(f"scan_in[{index}]")
        inst, end = chain_successor(term.getNet() if term else None)
        length = 0
        while inst is not None and inst.getName() not in seen:
            seen.add(inst.getName())
            length += 1
            inst, end = chain_successor(inst.findITerm("QN").getNet())
        if end != f"scan_out[{index}]":
            broken.append(f"chain {index} ends at {end}")
        lengths.append(length)
    report.check(not broken, f"{chains} chains from scan_in to scan_out {broken[:3]}")
    report.check(seen == flops, f"every scan flop on one chain ({len(seen)} of {len(flops)})")
    report.check(lengths and max(lengths) - min(lengths) <= CHAIN_SPREAD,
                 f"chain lengths {lengths} balanced")
    report.check(not [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")],
                 "no flop without scan")

    print(f"check_floorplan: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


sys.exit(main(sys.argv[1]))
