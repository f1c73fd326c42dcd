# -----------------------------------------------------------------------------
# link.py : lane checks, framing and crossing formation
# -----------------------------------------------------------------------------
from dataclasses import dataclass, field

from model.words import (FLAG_FRAME, FLAG_PROTOCOL, KIND_CONFIG, KIND_HIT, KIND_RESERVED, MAX_HITS,
                         SLOTS, STATIONS, ZONE_STRIPS, Hit, field as word_field)

# Reset event kinds
LINK_RESET        = 1
CORE_RESET        = 2
BOTH_RESET        = 3

# Minimum lengths, in link and core cycles, which an event of length 0 uses
LINK_RESET_MIN    = 8
CORE_RESET_MIN    = 12

# First frame taken after a link reset, and first crossing processed in full,
# in link cycles after the reset rises (the later of the two for both)
FRAME_AFTER_RESET = 4
RESTART           = {1: 13, 2: 12, 3: 14}


@dataclass
class Crossing:
    epoch: int
    number: int
    frame_line: int
    last_line: int = -1
    complete_line: int = -1
    truncated: bool = False
    hits: list = field(default_factory=lambda: [[] for _ in range(STATIONS)])
    hit_lines: list = field(default_factory=lambda: [[] for _ in range(STATIONS)])

    @property
    def has_hits(self):
        return any(self.hits)


@dataclass
class ConfigWrite:
    line: int
    epoch: int
    lane: int
    address: int
    data: int


@dataclass
class LinkError:
    line: int
    epoch: int
    flag: int
    reason: str


@dataclass
class ResetEvent:
    line: int
    kind: int
    length: int

    @property
    def cycles(self):
        """Length in cycles of the reset's own clock."""
        if self.length:
            return self.length
        return CORE_RESET_MIN if self.kind == CORE_RESET else LINK_RESET_MIN

    @property
    def link_cycles_max(self):
        """Longest time in link cycles that the reset can be asserted."""
        if self.kind == CORE_RESET:
            return (self.cycles + 1) // 2 + 1
        return self.cycles

    @property
    def link_cycles_min(self):
        if self.kind == CORE_RESET:
            return max(1, self.cycles // 2)
        return self.cycles

    @property
    def restart(self):
        """Frame line from which every crossing is processed in full.

        The figures are bounds, so a crossing before it may leave or not. A
        core reset asserts up to one link cycle after its line and rises half a
        core cycle after its last core edge. A link reset rises within the link
        cycle of line + length.
        """
        if self.kind == CORE_RESET:
            rise = self.line + 1 + (self.cycles + 2) // 2
        else:
            rise = self.line + self.cycles
        return rise + RESTART[self.kind] + 2

    @property
    def resets_link(self):
        return self.kind in (LINK_RESET, BOTH_RESET)

    @property
    def resets_core(self):
        return self.kind in (CORE_RESET, BOTH_RESET)


@dataclass
class LinkResult:
    crossings: list
    writes: list
    errors: list
    link_resets: list


class StimulusError(Exception):
    pass


class LinkSide:
    """Link-side state of one link epoch (from reset to the next link reset)."""

    def __init__(self, epoch):
        self.epoch = epoch
        self.started = False
        self.slot = 0
        self.crossing = None
        self.count = 0

    def start_crossing(self, line, crossings):
        self.close(line - 1)
        self.crossing = Crossing(epoch=self.epoch, number=self.count & 0xFFF, frame_line=line)
        self.count += 1
        self.slot = 0
        self.hits_done = [False] * STATIONS
        self.hit_count = [0] * STATIONS
        crossings.append(self.crossing)

    def close(self, line):
        if self.crossing is not None and self.crossing.complete_line < 0:
            self.crossing.complete_line = line
        if self.crossing is not None and self.crossing.last_line < 0:
            self.crossing.last_line = line


def parse(lines, events=(), faults=frozenset()):
    """Crossings, configuration writes and errors of a stimulus.

    lines: list of (frame, (lane0, lane1, lane2, lane3)).
    """
    crossings, writes, errors = [], [], []
    link_resets = [e for e in events if e.resets_link]
    epoch = 0
    side = LinkSide(epoch)
    blocked_until = -1
    reset_at = {e.line: e for e in link_resets}

    for line, (frame, lanes) in enumerate(lines):
        if line in reset_at:
            event = reset_at[line]
            if "word_at_link_reset_taken" in faults:
                for lane, word in enumerate(lanes):
                    if word_field(word, 63, 62) == KIND_CONFIG and word_field(word, 61, 60) == lane:
                        writes.append(ConfigWrite(line, epoch, lane, word_field(word, 59, 48),
                                                  word_field(word, 31, 0)))
                        break
            if side.crossing is not None and side.crossing.complete_line < 0:
                side.crossing.truncated = True
            side.close(line - 1)
            epoch += 1
            side = LinkSide(epoch)
            blocked_until = line + event.link_cycles_max + FRAME_AFTER_RESET
            release = line + event.cycles
            for later in range(release, min(blocked_until, len(lines))):
                if lines[later][0]:
                    raise StimulusError(f"frame at line {later} too close to the link reset at {line}")
        if line < blocked_until:
            continue

        # framing
        if not side.started:
            if not frame:
                if "before_frame_taken" in faults:
                    for lane, word in enumerate(lanes):
                        if word_field(word, 63, 62) == KIND_CONFIG:
                            writes.append(ConfigWrite(line, epoch, lane, word_field(word, 59, 48),
                                                      word_field(word, 31, 0)))
                continue
            side.started = True
            side.start_crossing(line, crossings)
        else:
            next_slot = (side.slot + 1) % SLOTS
            if frame and next_slot != 0 and "frame_off_slot_ignored" not in faults:
                errors.append(LinkError(line, epoch, FLAG_FRAME, "link_frame off slot 0"))
                side.start_crossing(line, crossings)
            elif next_slot == 0:
                if not frame:
                    errors.append(LinkError(line, epoch, FLAG_FRAME, "link_frame missing"))
                side.start_crossing(line, crossings)
            else:
                side.slot = next_slot
        crossing = side.crossing

        # lane words
        taken_config = False
        for lane, word in enumerate(lanes):
            kind = word_field(word, 63, 62)
            station = word_field(word, 61, 60)
            if kind == KIND_HIT:
                if side.hits_done[lane] and "hits_after_nonhit_taken" not in faults:
                    errors.append(LinkError(line, epoch, FLAG_PROTOCOL, f"lane {lane} hit after non-hit"))
                    continue
                side.hit_count[lane] += 1
                if side.hit_count[lane] > MAX_HITS:
                    errors.append(LinkError(line, epoch, FLAG_PROTOCOL, f"lane {lane} hit beyond 15"))
                    continue
                if station != lane and "station_unchecked" not in faults:
                    errors.append(LinkError(line, epoch, FLAG_PROTOCOL, f"lane {lane} station {station}"))
                    if "dropped_hit_ends_lane" in faults:
                        side.hits_done[lane] = True
                    continue
                hit = Hit.decode(word & ~(3 << 60) | (lane << 60))
                if hit.strip >= ZONE_STRIPS:
                    if "strip_unchecked" in faults and hit.zone < 3:
                        hit = Hit(lane, hit.zone + 1, hit.strip - ZONE_STRIPS, hit.bend, hit.theta,
                                  hit.fine, hit.word)
                    else:
                        errors.append(LinkError(line, epoch, FLAG_PROTOCOL, f"lane {lane} strip {hit.strip}"))
                        if "dropped_hit_ends_lane" in faults:
                            side.hits_done[lane] = True
                        continue
                crossing.hits[lane].append(hit)
                crossing.hit_lines[lane].append(line)
                continue
            side.hits_done[lane] = True
            if kind == KIND_RESERVED:
                errors.append(LinkError(line, epoch, FLAG_PROTOCOL, f"lane {lane} reserved kind"))
            elif kind == KIND_CONFIG:
                if station != lane:
                    errors.append(LinkError(line, epoch, FLAG_PROTOCOL, f"lane {lane} station {station}"))
                elif taken_config and "config_highest_lane" in faults:
                    writes[-1] = ConfigWrite(line, epoch, lane, word_field(word, 59, 48),
                                             word_field(word, 31, 0))
                elif taken_config:
                    errors.append(LinkError(line, epoch, FLAG_PROTOCOL, f"lane {lane} second config word"))
                else:
                    taken_config = True
                    writes.append(ConfigWrite(line, epoch, lane, word_field(word, 59, 48),
                                              word_field(word, 31, 0)))

        # completion
        if crossing.complete_line < 0 and (all(side.hits_done) or side.slot == SLOTS - 1):
            crossing.complete_line = line
        if side.slot == SLOTS - 1:
            crossing.last_line = line

    side.close(len(lines) - 1)
    if "writes_lost_at_link_reset" in faults:
        writes = [w for w in writes if not any(0 < e.line - w.line <= 12 for e in link_resets)]
    return LinkResult(crossings, writes, errors, link_resets)
