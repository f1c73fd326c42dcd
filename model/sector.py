# -----------------------------------------------------------------------------
# sector.py : whole sector from lane words to output words
# -----------------------------------------------------------------------------
from dataclasses import dataclass, field

import numpy as np

from model import link, select, tile
from model.link import StimulusError
from model.words import (ADDR_MASK, ADDR_MASK_LAST, ADDR_STATUS, ADDR_THRESHOLD, ADDR_WEIGHT_LAST,
                         ADDR_WEIGHT_SET, COLUMNS, FLAG_FIFO, SET_WORDS, STATIONS, THRESHOLD_RESET,
                         TILES, ZONES, marker_word, status_word, track_word)

# -----------------------------------------------------------------------------
# Timing windows in link cycles
# -----------------------------------------------------------------------------
# The model has no cycle timing. These windows bound where the design can
# take a configuration write, run a sweep or a network and send its words, and
# every stimulus is checked to keep its writes, requests and errors outside
# them, so the expected words do not depend on the design's own latencies.
SWEEP_SPACING  = 15     # sweeps at least 29 core cycles apart
SWEEP_BEFORE   = 8      # sweep write ambiguity before the sweep line
SWEEP_AFTER    = 6      # and after it
NETWORK_FROM   = 20     # first network read after the sweep line
NETWORK_AFTER  = 75     # last network read and last track word after the sweep line
OUTPUT_AFTER   = 75     # last track word after completion
STATUS_BEFORE  = 15     # status word leaves within this many lines of its request
STATUS_QUIET   = 4      # no error this close before a status request
RELEASE_AFTER  = 40     # ring entries of a crossing may be held this long after completion
LINK_RESET_BEFORE = 8   # a write this close before a link reset may still be in the FIFO
CORE_RESET_SEEN = 4     # the link side has stopped this long after a core reset asserts
RING_WORDS     = 64
FIFO_WORDS     = 6      # configuration FIFO of 8, less 2 for the late read pointer
FIFO_WINDOW    = 32     # two network runs back to back and one free SRAM cycle


# -----------------------------------------------------------------------------
# Configuration registers
# -----------------------------------------------------------------------------
class Config:

    def __init__(self):
        self.sram = [None] * 256
        self.reset_registers()

    def reset_registers(self):
        self.thresholds = [THRESHOLD_RESET] * ZONES
        self.masks = np.zeros((TILES, STATIONS, COLUMNS), dtype=bool)
        self.weight_set = 0

    def snapshot(self):
        return (tuple(self.thresholds), self.masks.tobytes(), self.weight_set)

    def apply(self, address, data, faults=frozenset()):
        """Apply one write; returns the kind of state it touches, or None."""
        if address <= ADDR_WEIGHT_LAST:
            self.sram[address] = data & 0xFFFFFFFF
            return "weight"
        if address == ADDR_WEIGHT_SET:
            self.weight_set = data & 7
            return "set"
        if ADDR_THRESHOLD <= address <= ADDR_THRESHOLD + 3:
            zone = address & 3 ^ (1 if "threshold_wrong_zone" in faults else 0)
            self.thresholds[zone] = data & 0x3F
            return "sweep"
        if ADDR_MASK <= address <= ADDR_MASK_LAST:
            word = address & 3
            if word == 3:
                return None
            tile_index, station = (address >> 4) & 7, (address >> 2) & 3
            tiles = range(TILES) if "mask_any_tile" in faults else (tile_index,)
            for bit in range(16):
                for target in tiles:
                    self.masks[target, station, 16 * word + bit] = bool((data >> bit) & 1)
            return "sweep"
        return None


def write_changes(config, write):
    """Whether a write would change the configuration state."""
    trial = Config()
    trial.sram = list(config.sram)
    trial.thresholds = list(config.thresholds)
    trial.masks = config.masks.copy()
    trial.weight_set = config.weight_set
    before = (trial.snapshot(), tuple(trial.sram))
    trial.apply(write.address, write.data)
    return before != (trial.snapshot(), tuple(trial.sram))


# -----------------------------------------------------------------------------
# One crossing
# -----------------------------------------------------------------------------
@dataclass
class CrossingResult:
    candidates: dict
    kept: dict
    tracks: list
    features: list
    pts: list
    words: list


def process_crossing(bank, crossing, config, faults=frozenset(), state=None, feature_source=None,
                     ring=None, tolerant=False):
    keys = [[hit.key for hit in station_hits] for station_hits in crossing.hits]
    candidates = tile.sweep(bank, keys, crossing.number % 2, config.masks, config.thresholds,
                            faults, state)
    kept = {zone: select.ghost_cancel(candidates[zone], faults) for zone in range(ZONES)}
    tracks = select.best_three(kept)
    x = [select.features(track, crossing.hits, faults, ring) for track in tracks]
    if feature_source is not None:
        x = [feature_source[i] if i < len(feature_source) else x[i] for i in range(len(x))]
    pts = []
    if tracks:
        words = select.set_words(config.sram, config.weight_set, unwritten=0 if tolerant else None)
        pts = [select.network(words, xi) for xi in x]
    output = [track_word(rank, crossing.number, t.zone, t.strip, t.quality, t.pattern,
                         t.station_mask, pt) for rank, (t, pt) in enumerate(zip(tracks, pts))]
    return CrossingResult(candidates, kept, tracks, x, pts, output)


# -----------------------------------------------------------------------------
# Whole stream
# -----------------------------------------------------------------------------
@dataclass
class Entry:
    time: float
    words: list
    crossing: object = None
    may_drop: bool = False


@dataclass
class Result:
    entries: list
    link: object
    results: dict = field(default_factory=dict)
    sweep_lines: dict = field(default_factory=dict)
    sweep_log: list = field(default_factory=list)
    events: tuple = ()

    def words(self):
        return [w for entry in self.entries for w in entry.words]

    def expect(self, markers=False):
        values = []
        for entry in self.entries:
            if markers and entry.crossing is not None:
                values.append(marker_word(entry.crossing.number, len(entry.words), entry.may_drop))
            values.extend(entry.words)
        return [len(values)] + values


def run(lines, events=(), faults=frozenset(), fifo_overflow_lines=(), bank=None, strict=True):
    """Expected output of a stimulus; strict checks its timing against the windows above."""
    faults = frozenset(faults)
    if "weight_write_lost" in faults:
        return run_with_lost_writes(lines, events, faults, fifo_overflow_lines, bank)
    bank = bank or tile.PatternBank()
    events = tuple(events)
    parsed = link.parse(lines, events, faults)
    crossings = parsed.crossings
    core_resets = sorted((e for e in events if e.resets_core), key=lambda e: e.line)
    if "route_by_pointer" in faults:
        reroute(crossings)

    def complain(message):
        if strict:
            raise StimulusError(message)

    # sweep lines
    sweep_lines = {}
    previous = None
    for crossing in crossings:
        if not crossing.has_hits:
            continue
        line = crossing.complete_line
        if previous is not None and previous.epoch == crossing.epoch:
            line = max(line, sweep_lines[id(previous)] + SWEEP_SPACING)
        sweep_lines[id(crossing)] = line
        previous = crossing

    # crossings in sweep order
    timeline = [(w.line, 0, w) for w in parsed.writes if w.address != ADDR_STATUS]
    timeline += [(e.line, 1, e) for e in core_resets]
    timeline.sort(key=lambda item: (item[0], item[1]))
    config = Config()
    state = tile.TileState()
    position = 0
    results, entries, sweep_log = {}, [], []
    order = sorted((c for c in crossings if c.has_hits), key=lambda c: sweep_lines[id(c)])
    for index, crossing in enumerate(order):
        line = sweep_lines[id(crossing)]
        if "config_mid_sweep" in faults:
            line += SWEEP_SPACING
        while position < len(timeline) and timeline[position][0] < line:
            _, kind, item = timeline[position]
            if kind == 1:
                config.reset_registers()
                state = tile.TileState()
            else:
                config.apply(item.address, item.data, faults)
            position += 1
        line = sweep_lines[id(crossing)]
        feature_source = None
        if "feature_buffer_overwrite" in faults and index + 1 < len(order):
            following = order[index + 1]
            if following.complete_line - crossing.complete_line < link.SLOTS:
                feature_source = process_crossing(bank, following, config).features
        ring = None
        if "readback_previous" in faults and index > 0:
            ring = order[index - 1].hits
        result = process_crossing(bank, crossing, config, faults, state, feature_source, ring,
                                  tolerant=not strict)
        results[id(crossing)] = result
        sweep_log.append((crossing, line, config.weight_set if result.tracks else None))
        if result.words:
            entries.append(Entry(crossing.complete_line + 40, result.words, crossing))

    check_writes(parsed, core_resets, sweep_log, complain)
    check_fifo(parsed, sweep_log, fifo_overflow_lines, complain)
    entries += status_entries(parsed, fifo_overflow_lines, sweep_log, core_resets, complain)

    # reset marks
    marked = []
    for entry in sorted(entries, key=lambda e: e.time):
        crossing = entry.crossing
        if crossing is not None and events:
            if crossing.truncated or any(dropped(crossing, e) for e in events):
                continue
            entry.may_drop = any(in_doubt(crossing, e) for e in events)
        marked.append(entry)

    check_ring(crossings, complain)
    return Result(marked, parsed, results, sweep_lines, sweep_log, events)


def run_with_lost_writes(lines, events, faults, fifo_overflow_lines, bank):
    """Fault: weight writes that arrive while a network run is in flight are lost."""
    first = run(lines, events, faults - {"weight_write_lost"}, fifo_overflow_lines, bank, False)
    lost = set()
    for write in first.link.writes:
        if write.address > ADDR_WEIGHT_LAST:
            continue
        for _, line, weight_set in first.sweep_log:
            if weight_set is not None and line + 20 <= write.line <= line + 50:
                lost.add(write.line)
    changed = []
    for line, (frame, lanes) in enumerate(lines):
        if line in lost:
            lanes = tuple(0 if (word >> 62) == 2 else word for word in lanes)
        changed.append((frame, lanes))
    return run(changed, events, faults - {"weight_write_lost"}, fifo_overflow_lines, bank, False)


def overlaps(first, last, low, high):
    return first <= high and low <= last


def dropped(crossing, event):
    """A crossing whose word slots overlap the reset has no output."""
    return overlaps(crossing.frame_line, crossing.last_line, event.line, event.line + event.link_cycles_min - 1)


def in_doubt(crossing, event):
    """A crossing in flight at the reset, or starting near the restart, may or may not leave."""
    if crossing.frame_line >= event.line:
        return crossing.frame_line < event.restart
    return crossing.complete_line + OUTPUT_AFTER >= event.line - 1


def reroute(crossings):
    """Fault: the first hit of a crossing follows the previous crossing's pointer."""
    for earlier, later in zip(crossings, crossings[1:]):
        if earlier.epoch != later.epoch or later.frame_line != earlier.last_line + 1:
            continue
        if earlier.last_line - earlier.frame_line != link.SLOTS - 1:
            continue
        for s in range(STATIONS):
            if (earlier.hit_lines[s] and earlier.hit_lines[s][-1] == earlier.last_line
                    and later.hit_lines[s] and later.hit_lines[s][0] == later.frame_line):
                earlier.hits[s].append(later.hits[s].pop(0))
                earlier.hit_lines[s].append(later.hit_lines[s].pop(0))


def check_writes(parsed, core_resets, sweep_log, complain):
    config = Config()
    resets = list(core_resets)
    for write in parsed.writes:
        while resets and resets[0].line <= write.line:
            config.reset_registers()
            resets.pop(0)
        if write.address == ADDR_STATUS:
            continue
        changes = write_changes(config, write)
        touched = Config().apply(write.address, write.data)
        for event in parsed.link_resets:
            if event.line - LINK_RESET_BEFORE <= write.line <= event.restart and changes:
                complain(f"write at line {write.line} may be dropped by the link reset at line {event.line}")
        for event in core_resets:
            if event.line - SWEEP_BEFORE <= write.line <= event.restart:
                after = Config()
                after.sram = config.sram
                if changes or write_changes(after, write):
                    complain(f"write at line {write.line} near the core reset at line {event.line}")
        if changes:
            for crossing, line, weight_set in sweep_log:
                if touched == "sweep" and line - SWEEP_BEFORE <= write.line <= line + SWEEP_AFTER:
                    complain(f"sweep write at line {write.line} near crossing "
                             f"{crossing.number} swept at line {line}")
                if weight_set is None or not line - SWEEP_BEFORE <= write.line <= line + NETWORK_AFTER:
                    continue
                if touched == "set" or (touched == "weight"
                                        and write.address // SET_WORDS == weight_set):
                    complain(f"network write at line {write.line} near crossing "
                             f"{crossing.number} swept at line {line}")
        config.apply(write.address, write.data)


def check_fifo(parsed, sweep_log, fifo_overflow_lines, complain):
    """No configuration word may meet a full FIFO unless the case marks the overflow.

    Weight writes stop while the network reads, so every run can hold the FIFO
    for up to FIFO_WINDOW link cycles somewhere in its network window.
    """
    busy = [(line + NETWORK_FROM, line + NETWORK_AFTER) for _, line, weight_set in sweep_log if weight_set is not None]
    marked = [line for line, _ in fifo_overflow_lines]
    lines = sorted(w.line for w in parsed.writes)
    for index, first in enumerate(lines):
        last = first + FIFO_WINDOW - 1
        count = sum(1 for line in lines[index:] if line <= last)
        if count <= FIFO_WORDS:
            continue
        if not any(overlaps(first, last, low, high) for low, high in busy):
            continue
        if any(overlaps(first, last, line - FIFO_WINDOW, line + FIFO_WINDOW) for line in marked):
            continue
        complain(f"{count} configuration words in lines {first} to {last} can overflow the FIFO "
                 f"during a network run")


def status_entries(parsed, fifo_overflow_lines, sweep_log, core_resets, complain):
    errors = [(e.line, e.epoch, e.flag) for e in parsed.errors]
    errors += [(line, epoch, FLAG_FIFO) for line, epoch in fifo_overflow_lines]
    errors.sort()
    entries = []
    last_status = {}
    requests = {}
    for write in parsed.writes:
        if write.address != ADDR_STATUS:
            continue
        t = write.line
        if any(e.line + CORE_RESET_SEEN <= t < e.line + e.link_cycles_min for e in core_resets):
            continue
        # A request one line after another shares that request's word. Later,
        # until the word has certainly left, it may or may not get its own.
        earlier = requests.setdefault(write.epoch, [])
        if any(2 <= t - line < STATUS_BEFORE for line in earlier):
            complain(f"status request at line {t} may or may not get a status word of its own")
        merged = t - 1 in earlier
        earlier.append(t)
        if any(e.line - 2 <= t <= e.restart for e in core_resets):
            complain(f"status request at line {t} may or may not be taken near a core reset")
        crossing = next(c for c in reversed(parsed.crossings)
                        if c.epoch == write.epoch and c.frame_line <= t)
        if t - crossing.frame_line > 2 or crossing.last_line - t < STATUS_BEFORE - 3:
            complain(f"status request at line {t} not early in a full crossing")
        for other, line, weight_set in sweep_log:
            if weight_set is not None and t - OUTPUT_AFTER < other.complete_line < t + STATUS_BEFORE:
                complain(f"status request at line {t} while crossing {other.number} may be leaving")
        start = last_status.get(write.epoch, -1)
        flags = 0
        for line, epoch, flag in errors:
            if epoch != write.epoch:
                continue
            if t - STATUS_QUIET <= line <= t + STATUS_BEFORE:
                complain(f"error at line {line} too close to the status request at line {t}")
            if start <= line < t:
                flags |= flag
        if merged:
            continue
        last_status[write.epoch] = t
        entries.append(Entry(t, [status_word(crossing.number, flags)]))
    return entries


def check_ring(crossings, complain):
    """Every crossing must fit the ring and the four key-table slots."""
    for index, crossing in enumerate(crossings):
        if not crossing.has_hits:
            continue
        for s in range(STATIONS):
            for line in crossing.hit_lines[s]:
                held = sum(sum(1 for l in c.hit_lines[s] if l <= line) for c in crossings
                           if c.epoch == crossing.epoch and c.complete_line + RELEASE_AFTER >= line
                           and c.frame_line <= line)
                if held > RING_WORDS:
                    complain(f"station {s} ring may overflow at line {line}")
        for earlier in crossings[max(0, index - 4):index]:
            if (earlier.epoch == crossing.epoch and earlier.number % 4 == crossing.number % 4
                    and earlier.has_hits):
                first = min(lines[0] for lines in crossing.hit_lines if lines)
                if first < earlier.complete_line + RELEASE_AFTER:
                    complain(f"crossing {crossing.number} reuses the slot of an unreleased crossing")
