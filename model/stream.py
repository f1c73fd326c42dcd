# -----------------------------------------------------------------------------
# stream.py : link stimulus builder for cases and tests
# -----------------------------------------------------------------------------
from dataclasses import dataclass

from model.link import ResetEvent
from model.tile import PatternBank
from model.words import SLOTS, STATIONS, config_word, hit_word, idle_word

FIRST_FRAME = 8


@dataclass(frozen=True)
class HitSpec:
    station: int
    zone: int
    strip: int
    bend: int = 0
    theta: int = 128
    fine: int = 0

    def word(self):
        return hit_word(self.station, self.zone, self.strip, self.bend, self.theta, self.fine)


def muon(zone, key, pattern, stations, details, bank=None):
    """Hits on the centre of each station window of one pattern.

    details: per station (bend, theta, fine), used in station order.
    """
    bank = bank or PatternBank()
    hits = []
    for index, s in enumerate(stations):
        low, high = bank.windows[pattern][s]
        bend, theta, fine = details[index]
        hits.append(HitSpec(s, zone, key + (low + high) // 2, bend, theta, fine))
    return hits


class Stream:
    """Link cycles in order; each line is a frame bit and four lane words."""

    def __init__(self):
        self.lines = []
        self.events = []

    @property
    def line(self):
        return len(self.lines)

    def idle(self, count):
        for _ in range(count):
            self.lines.append([0, [idle_word(s) for s in range(STATIONS)]])

    def start(self):
        self.idle(FIRST_FRAME - self.line)

    def crossing(self, hits=(), configs=(), slots=SLOTS, frame=True, sort=True):
        """One crossing from the current line; returns its first line.

        hits: HitSpec list (any order unless sort is False).
        configs: (slot, lane, address, data) tuples placed after the lane's hits.
        """
        first = self.line
        self.idle(slots)
        self.lines[first][0] = int(frame)
        by_station = [[h for h in hits if h.station == s] for s in range(STATIONS)]
        for s in range(STATIONS):
            ordered = sorted(by_station[s], key=lambda h: (h.zone, h.strip)) if sort else by_station[s]
            if len(ordered) > slots:
                raise ValueError(f"station {s} has {len(ordered)} hits for {slots} slots")
            for slot, h in enumerate(ordered):
                self.lines[first + slot][1][s] = h.word()
        for slot, lane, address, data in configs:
            if len(by_station[lane]) > slot:
                raise ValueError(f"configuration word over a hit at slot {slot} lane {lane}")
            self.lines[first + slot][1][lane] = config_word(lane, address, data)
        return first

    def put(self, line, lane, word):
        self.lines[line][1][lane] = word

    def frame(self, line, value=1):
        self.lines[line][0] = value

    def reset(self, line, kind, length=0):
        self.events.append(ResetEvent(line, kind, length))

    def finish(self, crossings=6):
        for _ in range(crossings):
            self.crossing()

    def frozen(self):
        return [(frame, tuple(words)) for frame, words in self.lines]
