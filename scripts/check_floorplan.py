# -----------------------------------------------------------------------------
# check_floorplan.py : floorplan and scan targets of either level
# -----------------------------------------------------------------------------
# Usage: openroad -python -exit scripts/check_floorplan.py RESULTS_DIR
#        openroad -python -exit scripts/check_floorplan.py --level emtf_top
#                 [--place-pins] [--config CONFIG_MK] ODB
import argparse
import os
import re
import sys
import tomllib

import odb

# -----------------------------------------------------------------------------
# Tile settings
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


# A conditional assignment (?=) keeps an earlier value, as in make
def flow_settings(path, settings=None):
    settings = {} if settings is None else settings
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*(\??)=\s*(.*?)\s*$", line)
        if match and not (match.group(2) and match.group(1) in settings):
            settings[match.group(1)] = match.group(3)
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


def check_tile(results):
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


# -----------------------------------------------------------------------------
# Top settings
# -----------------------------------------------------------------------------
TOP_CONFIG = "flow/emtf_top/config.mk"
TOP_LIMITS = "signoff/emtf_top.limits.toml"
CHANNEL_MAX = 12.0

# place_macro moves each tile onto its pins' tracks, so R0 and R180 tiles of
# one column differ by a few tens of nm.
COLUMN_TOLERANCE = 0.1

# Rows from west to east: tiles 0 to 3 north in R0, tiles 7 to 4 south in R180
ROWS = {
    "north": (["u_tile_0", "u_tile_1", "u_tile_2", "u_tile_3"], "R0"),
    "south": (["u_tile_7", "u_tile_6", "u_tile_5", "u_tile_4"], "R180"),
}
IMAGES = ["u_image_0", "u_image_1", "u_image_2", "u_image_3"]
SRAM_ORIENT = {"u_image_0": "MY", "u_image_1": "MY", "u_image_2": "MY", "u_image_3": "MY", "u_weight": "R0"}
MACRO_OWNER = re.compile(r"^(u_tile_\d|u_image_\d|u_weight)\b")
TILE_SPINE_PINS = ("hit_", "swp_", "cfg_", "cand_")

# Pin rules. Clocks and resets enter at the centre channel, between u_tile_1
# and u_tile_2. Of the top's own chains only the last core chain and the link
# chain (the last two) have a region.
PIN_RULES = {
    "lanes": "link lane pins on the west edge beside the spine",
    "tracks": "track pins on the east edge beside the spine",
    "core clock": "core clock, reset and scan enable on the north edge at the centre channel",
    "link clock": "link clock and reset on the south edge at the centre channel",
    "tile chains": "tile chain pins on their row's die edge across their tile",
    "spine chains": "last core chain and link chain inputs on the west edge and outputs on the east edge",
    "other chains": "other top chain pins on a die edge",
}
CORE_CLOCK_PINS = ["core_clk", "core_rst_n", "scan_en"]
LINK_CLOCK_PINS = ["link_clk", "link_rst_n"]


def setting(settings, name, source):
    if name not in settings:
        raise SystemExit(f"FAIL: no {name} in {source}\ncheck_floorplan: 0 passed, 1 failed")
    return settings[name]


def gaps(boxes):
    """Free space between neighbours listed west to east, in dbu."""
    return [right.xMin() - left.xMax() for left, right in zip(boxes, boxes[1:])]


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


# Tile that a port reaches, directly or through buffers that repair inserted
def port_tile(term):
    pending = [term.getNet()] if term.getNet() is not None else []
    seen = set()
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if inst.getMaster().getName() == "emtf_tile":
                return MACRO_OWNER.match(inst.getName()).group(1)
            if re.match(r"(BUF|HB)", inst.getMaster().getName()):
                for other in inst.getITerms():
                    if other.getSigType() not in ("POWER", "GROUND") and other.getNet() is not None:
                        pending.append(other.getNet())
    return None


def check_top(path, config, place_pins):
    from openroad import Design, Tech

    platform = setting(flow_settings(config), "PLATFORM", config)
    platform_config = f"{os.environ.get('FLOW_HOME', '')}/platforms/{platform}/config.mk"
    if not os.path.exists(platform_config):
        raise SystemExit(f"FAIL: no platform settings {platform_config}\ncheck_floorplan: 0 passed, 1 failed")
    settings = flow_settings(config, flow_settings(platform_config))
    limits = tomllib.load(open(TOP_LIMITS, "rb"))
    report = Report()

    if not os.path.exists(path):
        raise SystemExit(f"FAIL: missing database {path}\ncheck_floorplan: 0 passed, 1 failed")
    # The session's database belongs to its Tech, which must outlive the Design
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()

    # Macros by owner
    macros = {}
    for inst in block.getInsts():
        match = MACRO_OWNER.match(inst.getName())
        if inst.getMaster().isBlock() and match:
            macros[match.group(1)] = inst
    expected = [name for row, _ in ROWS.values() for name in row] + list(SRAM_ORIENT)
    missing = [name for name in expected if name not in macros]
    report.check(not missing, f"tiles and SRAMs present {missing}")
    if missing:
        print(f"check_floorplan: {report.passed} passed, {report.failed} failed")
        return 1
    box = {name: macros[name].getBBox() for name in expected}

    # Tile rows
    for row, (tiles, orient) in ROWS.items():
        turned = [f"{name} {macros[name].getOrient()}" for name in tiles
                  if macros[name].getOrient() != orient]
        report.check(not turned, f"{row} row {tiles[0]} to {tiles[-1]} in {orient} {turned}")
        lines = {box[name].yMin() for name in tiles}
        order = [box[name].xMin() for name in tiles]
        report.check(len(lines) == 1 and order == sorted(set(order)),
                     f"{row} row on one line, west to east {', '.join(tiles)}")
    north, south = ROWS["north"][0], ROWS["south"][0]
    spine_low = max(box[name].yMax() for name in south)
    spine_high = min(box[name].yMin() for name in north)
    report.check(spine_high > spine_low,
                 f"north row above the spine and south row below it "
                 f"({spine_low / dbu:.3f} to {spine_high / dbu:.3f} um)")
    offsets = [abs(box[upper].xMin() - box[lower].xMin()) / dbu for upper, lower in zip(north, south)]
    report.check(max(offsets) <= COLUMN_TOLERANCE,
                 f"south row tiles in the north row's columns (largest offset {max(offsets):.3f} um)")

    # A tile faces the spine when its spine pins lie in its half nearer the spine
    away = []
    for row, (tiles, _) in ROWS.items():
        for name in tiles:
            pins = [iterm.getBBox() for iterm in macros[name].getITerms()
                    if iterm.getMTerm().getName().startswith(TILE_SPINE_PINS)]
            middle = (box[name].yMin() + box[name].yMax()) / 2
            pin_y = sum(centre(pin)[1] for pin in pins) / len(pins) if pins else middle
            if not pins or (pin_y >= middle if row == "north" else pin_y <= middle):
                away.append(name)
    report.check(not away, f"every tile's spine edge faces the spine {away}")

    # Channels
    channel = float(setting(settings, "EMTF_CHANNEL", config))
    report.check(0 < channel <= CHANNEL_MAX, f"flow channel EMTF_CHANNEL {channel:g} um within {CHANNEL_MAX:g} um")
    for label, names in [("north row", north), ("south row", south), ("image SRAM", IMAGES)]:
        widths = [gap / dbu for gap in gaps([box[name] for name in names])]
        report.check(all(0 < width <= CHANNEL_MAX for width in widths),
                     f"{label} channels within {CHANNEL_MAX:g} um {[round(width, 3) for width in widths]}")

    # SRAMs
    turned = [f"{name} {macros[name].getOrient()}" for name, orient in SRAM_ORIENT.items()
              if macros[name].getOrient() != orient]
    report.check(not turned, f"image SRAMs in MY and the weight SRAM in R0 {turned}")
    centre_channel = (box[north[1]].xMax(), box[north[2]].xMin())
    in_spine = [name for name in SRAM_ORIENT
                if box[name].yMin() < spine_low or box[name].yMax() > spine_high]
    report.check(not in_spine, f"SRAMs within the spine {in_spine}")
    report.check(all(box[name].xMax() <= centre_channel[0] for name in IMAGES)
                 and box["u_weight"].xMin() >= centre_channel[1],
                 "image SRAMs at the west end and the weight SRAM at the east end")

    # Macros in the core and apart
    outside = [name for name in expected if not covers(core, box[name])]
    report.check(not outside, f"every macro inside the core {outside}")
    overlapping = [f"{first} {second}" for index, first in enumerate(expected)
                   for second in expected[index + 1:] if overlaps(box[first], box[second])]
    report.check(not overlapping, f"no macros overlap {overlapping[:3]}")

    # Pins are placed in the place stage. On an earlier database they are placed
    # here with the flow's own constraints and io placer layers.
    if place_pins:
        pins_tcl = setting(settings, "PRE_IO_PLACEMENT_TCL", config)
        command = (f"place_pins -hor_layers {setting(settings, 'IO_PLACER_H', platform_config)}"
                   f" -ver_layers {setting(settings, 'IO_PLACER_V', platform_config)}"
                   f" {settings.get('PLACE_PINS_ARGS', '')}").strip()
        status = design.evalTclString(f"catch {{source {{{pins_tcl}}}; {command}}} message")
        message = f"({design.evalTclString('set message')})" if status != "0" else ""
        report.check(status == "0", f"pins placed in this session by {pins_tcl} and {command} {message}".rstrip())

    # Pins by rule
    spine = (spine_low, spine_high)
    die_span = (min(die.xMin(), die.yMin()), max(die.xMax(), die.yMax()))
    chains = len([term for term in block.getBTerms() if term.getName().startswith("scan_in[")])
    spine_chains = {f"scan_in[{chains - 2}]", f"scan_in[{chains - 1}]",
                    f"scan_out[{chains - 2}]", f"scan_out[{chains - 1}]"}
    misplaced = {rule: [] for rule in PIN_RULES}
    unruled = []
    unplaced = []
    high_pins = []
    top_layer = limits["routing"]["top_layer"]
    for term in block.getBTerms():
        name = term.getName()
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        tile = port_tile(term) if name.startswith("scan_") and name != "scan_en" else None
        if name.startswith(("link_lane", "link_frame")):
            rule, edge, span = "lanes", "west", spine
        elif name.startswith("trk_"):
            rule, edge, span = "tracks", "east", spine
        elif name in CORE_CLOCK_PINS:
            rule, edge, span = "core clock", "north", centre_channel
        elif name in LINK_CLOCK_PINS:
            rule, edge, span = "link clock", "south", centre_channel
        elif tile is not None:
            rule, edge = "tile chains", "north" if tile in north else "south"
            span = (box[tile].xMin(), box[tile].xMax())
        elif name in spine_chains:
            rule, edge, span = "spine chains", "west" if name.startswith("scan_in") else "east", spine
        elif name.startswith(("scan_in[", "scan_out[")):
            rule, edge, span = "other chains", None, die_span
        else:
            unruled.append(name)
            continue
        boxes = [pin_box for pin in term.getBPins() for pin_box in pin.getBoxes()]
        if not boxes or not any(pin.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER")
                                for pin in term.getBPins()):
            unplaced.append(name)
            continue
        pin_box = boxes[0]
        side = pin_edge(pin_box, die)
        x, y = centre(pin_box)
        along = y if edge in ("west", "east") else x
        wrong_edge = side == "inside" or (edge is not None and side != edge)
        if wrong_edge or not span[0] <= along <= span[1]:
            misplaced[rule].append(f"{name} on {side} at {x / dbu:.2f},{y / dbu:.2f}")
        if LAYERS.index(pin_box.getTechLayer().getName()) > LAYERS.index(top_layer):
            high_pins.append(name)
    report.check(not unruled, f"every signal port has a pin rule {unruled[:4]}")
    report.check(not unplaced, f"every signal pin placed ({len(unplaced)} unplaced) {unplaced[:4]}")
    for rule, text in PIN_RULES.items():
        pins = misplaced[rule]
        report.check(not pins, f"{text} ({len(pins)} misplaced) {pins[:4]}")
    report.check(not high_pins, f"signal pins at or below {top_layer} {high_pins[:3]}")

    # Routing layers
    max_layer = setting(settings, "MAX_ROUTING_LAYER", config)
    report.check(max_layer == top_layer, f"flow routes up to {max_layer}, the specification's {top_layer}")

    print(f"check_floorplan: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("emtf_tile", "emtf_top"), default="emtf_tile")
    parser.add_argument("--config", default=TOP_CONFIG, help="flow settings of the top")
    parser.add_argument("--place-pins", action="store_true", help="place the top's pins first")
    parser.add_argument("path", help="tile results folder, or the top's database")
    args = parser.parse_args()
    if args.level == "emtf_tile":
        return check_tile(args.path)
    return check_top(args.path, args.config, args.place_pins)


sys.exit(main())
