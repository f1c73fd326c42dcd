# -----------------------------------------------------------------------------
# tile.py : pattern bank, tile row function and zone sweep
# -----------------------------------------------------------------------------
import re
from dataclasses import dataclass, field as dataclass_field
from pathlib import Path

import numpy as np

from model.words import COLUMNS, HALO, ROWS, ROWS_PER_ZONE, ROW_STRIPS, STATIONS, TILES, ZONES

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "emtf_pkg.sv"


def package_patterns():
    """NUM_PATTERNS of the RTL package, so that the cases follow the tile's sizing."""
    found = re.search(r"localparam\s+int\s+NUM_PATTERNS\s*=\s*(\d+)\s*;", PACKAGE.read_text())
    if found is None:
        raise RuntimeError(f"NUM_PATTERNS not found in {PACKAGE}")
    return int(found.group(1))


NUM_PATTERNS  = package_patterns()
STATION_LEVER = (-1, 0, 1, 2)
EXT_COLUMNS   = COLUMNS + 2 * HALO


# -----------------------------------------------------------------------------
# Pattern bank
# -----------------------------------------------------------------------------
class PatternBank:

    def __init__(self, patterns=NUM_PATTERNS):
        self.patterns = patterns
        self.class_limit = (patterns - 1) // 2
        self.windows = []
        self.straight = []
        for p in range(patterns):
            pattern_class = p // 2
            sign = 1 if p % 2 == 0 else -1
            windows = []
            for s in range(STATIONS):
                centre = sign * (pattern_class + 1) * STATION_LEVER[s]
                half = 0 if s == 1 else pattern_class + 1
                windows.append((centre - half, centre + half))
            self.windows.append(tuple(windows))
            self.straight.append(self.class_limit - pattern_class)


@dataclass(frozen=True)
class Candidate:
    zone: int
    strip: int
    quality: int
    pattern: int
    stations: tuple            # (flag, offset) per station
    tile: int = 0

    @property
    def station_mask(self):
        return sum(1 << s for s, (flag, _) in enumerate(self.stations) if flag)

    def hit_strip(self, station):
        flag, offset = self.stations[station]
        return self.strip + offset if flag else None

    def shares_hit(self, other):
        return any(self.stations[s][0] and other.stations[s][0]
                   and self.hit_strip(s) == other.hit_strip(s) for s in range(STATIONS))


def zone_order(candidate):
    return (-candidate.quality, candidate.strip)


# -----------------------------------------------------------------------------
# Tile row function
# -----------------------------------------------------------------------------
def row_keys(bank, extended, threshold):
    """Quality, best pattern and validity of the 48 key strips of one tile row."""
    prefix = np.concatenate([np.zeros((STATIONS, 1), dtype=np.int32),
                             np.cumsum(extended, axis=1, dtype=np.int32)], axis=1)
    columns = np.arange(COLUMNS) + HALO
    quality = np.zeros((bank.patterns, COLUMNS), dtype=np.int32)
    stations_hit = np.zeros((bank.patterns, COLUMNS), dtype=np.int32)
    for p in range(bank.patterns):
        for s in range(STATIONS):
            low, high = bank.windows[p][s]
            count = prefix[s, columns + high + 1] - prefix[s, columns + low]
            stations_hit[p] += count > 0
        quality[p] = 8 * stations_hit[p] + bank.straight[p]
    best = np.argmax(quality, axis=0)
    best_quality = quality[best, np.arange(COLUMNS)]
    best_stations = stations_hit[best, np.arange(COLUMNS)]
    valid = (best_stations >= 1) & (best_quality >= threshold)
    return best, best_quality, np.where(valid, best_quality, 0)


def nms(qv):
    survivors = []
    for k in range(COLUMNS):
        if qv[k] == 0:
            continue
        if k > 0 and not qv[k] > qv[k - 1]:
            continue
        if k < COLUMNS - 1 and not qv[k] >= qv[k + 1]:
            continue
        survivors.append(k)
    return survivors


def matched_stations(bank, extended, pattern, column):
    stations = []
    for s in range(STATIONS):
        low, high = bank.windows[pattern][s]
        found = (0, 0)
        for offset in range(low, high + 1):
            if extended[s, column + HALO + offset]:
                found = (1, offset)
                break
        stations.append(found)
    return tuple(stations)


def row_best(bank, extended, threshold, zone, row_in_zone, tile):
    best, quality, qv = row_keys(bank, extended, threshold)
    base = row_in_zone * ROW_STRIPS + tile * COLUMNS
    survivors = sorted(nms(qv), key=lambda k: (-int(quality[k]), k))[:4]
    return [Candidate(zone=zone, strip=base + k, quality=int(quality[k]), pattern=int(best[k]),
                      stations=matched_stations(bank, extended, int(best[k]), k), tile=tile)
            for k in survivors]


# -----------------------------------------------------------------------------
# Sweep of one crossing over eight tiles
# -----------------------------------------------------------------------------
@dataclass
class TileState:
    """State that a faulty design could carry between rows and crossings."""
    banks: dict = dataclass_field(default_factory=dict)
    halo_lo: dict = dataclass_field(default_factory=dict)
    halo_hi: dict = dataclass_field(default_factory=dict)
    last_row_best: dict = dataclass_field(default_factory=dict)


def enable_matrix(keys):
    """Stage enable per row and tile from the (row, tile, column) keys of one crossing."""
    enable = np.zeros((ROWS, TILES), dtype=bool)
    for row, tile, column in keys:
        enable[row, tile] = True
        zone_row = row % ROWS_PER_ZONE
        if column >= COLUMNS - HALO:
            if tile < TILES - 1:
                enable[row, tile + 1] = True
            elif zone_row < ROWS_PER_ZONE - 1:
                enable[row + 1, 0] = True
        if column < HALO:
            if tile > 0:
                enable[row, tile - 1] = True
            elif zone_row > 0:
                enable[row - 1, TILES - 1] = True
    return enable


def sweep(bank, hits, bank_index, masks, thresholds, faults=frozenset(), state=None):
    """Zone results of every tile for one crossing.

    hits: per station, the (row, tile, column) keys in arrival order.
    masks: array [tile][station][column] of bools, 1 = masked.
    Returns a dict zone -> list of candidates (up to four per tile).
    """
    state = state if state is not None else TileState()
    keys = [key for station_hits in hits for key in station_hits]
    enable = enable_matrix(keys)

    # bank contents
    touched = {tile for _, tile, _ in keys}
    for tile in range(TILES):
        if "clear_only_with_hits" in faults and tile not in touched:
            continue
        state.banks[(tile, bank_index)] = np.zeros((ROWS, STATIONS, COLUMNS), dtype=bool)
    for s, station_hits in enumerate(hits):
        for row, tile, column in station_hits:
            state.banks[(tile, bank_index)][row, s, column] = True
            if "hits_to_every_tile" in faults:
                for other in range(TILES):
                    state.banks[(other, bank_index)][row, s, column] = True

    def decoded(tile, row):
        stored = state.banks.get((tile, bank_index))
        if stored is None:
            return np.zeros((STATIONS, COLUMNS), dtype=bool)
        return stored[row] & ~masks[tile]

    results = {zone: [] for zone in range(ZONES)}
    zone_best = {tile: [] for tile in range(TILES)}
    zone_enabled = [enable[ROWS_PER_ZONE * z:ROWS_PER_ZONE * (z + 1)].any() for z in range(ZONES)]
    for row in range(ROWS):
        zone, row_in_zone = divmod(row, ROWS_PER_ZONE)
        for tile in range(TILES):
            if enable[row, tile]:
                extended = np.zeros((STATIONS, EXT_COLUMNS), dtype=bool)
                extended[:, HALO:HALO + COLUMNS] = decoded(tile, row)
                extended[:, :HALO] = halo_in(state, enable, decoded, row, tile, "lo", faults)
                extended[:, HALO + COLUMNS:] = halo_in(state, enable, decoded, row, tile, "hi", faults)
                if extended.any():
                    best = row_best(bank, extended, thresholds[zone], zone, row_in_zone, tile)
                    state.last_row_best[tile] = best
                    zone_best[tile] = sorted(zone_best[tile] + best, key=zone_order)[:4]
                elif "stale_row_best" in faults:
                    stale = state.last_row_best.get(tile, [])
                    zone_best[tile] = sorted(zone_best[tile] + stale, key=zone_order)[:4]
        if row_in_zone == ROWS_PER_ZONE - 1 and zone_enabled[zone]:
            for tile in range(TILES):
                if "zone_end_gated" in faults and not enable[row, tile]:
                    continue
                if "one_candidate_per_zone" in faults:
                    zone_best[tile] = zone_best[tile][:1]
                results[zone].extend(zone_best[tile])
                zone_best[tile] = []
    return results


def halo_in(state, enable, decoded, row, tile, side, faults):
    """Fifteen edge strips per station from the neighbour on one side."""
    zone_row = row % ROWS_PER_ZONE
    if side == "lo":
        if tile > 0:
            source_row, source_tile = row, tile - 1
        elif zone_row > 0 or ("halo_across_zone" in faults and row > 0):
            source_row, source_tile = row - 1, TILES - 1
        else:
            return np.zeros((STATIONS, HALO), dtype=bool)
        edge = slice(COLUMNS - HALO, COLUMNS)
        store = state.halo_hi
    else:
        if tile < TILES - 1:
            source_row, source_tile = row, tile + 1
        elif zone_row < ROWS_PER_ZONE - 1 or ("halo_across_zone" in faults and row < ROWS - 1):
            source_row, source_tile = row + 1, 0
        else:
            return np.zeros((STATIONS, HALO), dtype=bool)
        edge = slice(0, HALO)
        store = state.halo_lo
    if enable[source_row, source_tile]:
        bits = decoded(source_tile, source_row)[:, edge]
        store[source_tile] = bits
        return bits
    if "stale_halo" in faults and source_tile in store:
        return store[source_tile]
    return np.zeros((STATIONS, HALO), dtype=bool)
