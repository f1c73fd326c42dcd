# -----------------------------------------------------------------------------
# words.py : lane, track, status and marker word layouts
# -----------------------------------------------------------------------------
from dataclasses import dataclass

# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------
STATIONS      = 4
ZONES         = 4
ROWS_PER_ZONE = 7
ROWS          = 28
TILES         = 8
COLUMNS       = 48
ROW_STRIPS    = 384
ZONE_STRIPS   = 2688
HALO          = 15
SLOTS         = 15
MAX_HITS      = 15

# -----------------------------------------------------------------------------
# Lane word kinds
# -----------------------------------------------------------------------------
KIND_IDLE     = 0
KIND_HIT      = 1
KIND_CONFIG   = 2
KIND_RESERVED = 3

# -----------------------------------------------------------------------------
# Configuration addresses
# -----------------------------------------------------------------------------
ADDR_WEIGHT_LAST = 0x0FF
ADDR_WEIGHT_SET  = 0x100
ADDR_THRESHOLD   = 0x110
ADDR_MASK        = 0x200
ADDR_MASK_LAST   = 0x27F
ADDR_STATUS      = 0xFFF
THRESHOLD_RESET  = 16
SET_WORDS        = 32
NETWORK_WORDS    = 29

# -----------------------------------------------------------------------------
# Status flags
# -----------------------------------------------------------------------------
FLAG_RING     = 1
FLAG_PROTOCOL = 2
FLAG_FRAME    = 4
FLAG_FIFO     = 8

MARKER        = 0xF << 60
MASK64        = (1 << 64) - 1


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def row_of(zone, strip):
    return ROWS_PER_ZONE * zone + strip // ROW_STRIPS


def strip_key(zone, strip):
    """Row, tile and column of a zone strip."""
    return row_of(zone, strip), (strip % ROW_STRIPS) // COLUMNS, strip % COLUMNS


# -----------------------------------------------------------------------------
# Lane words
# -----------------------------------------------------------------------------
def idle_word(station):
    return (KIND_IDLE << 62) | (station << 60)


def reserved_word(station, payload=0):
    return (KIND_RESERVED << 62) | (station << 60) | (payload & ((1 << 60) - 1))


def hit_word(station, zone, strip, bend, theta, fine, spare=0):
    return ((KIND_HIT << 62) | (station << 60) | (zone << 58) | ((strip & 0xFFF) << 46)
            | ((bend & 0xF) << 42) | ((theta & 0xFF) << 34) | ((fine & 0xF) << 30)
            | (spare & 0x3FFFFFFF))


def config_word(station, address, data, spare=0):
    return ((KIND_CONFIG << 62) | (station << 60) | ((address & 0xFFF) << 48)
            | ((spare & 0xFFFF) << 32) | (data & 0xFFFFFFFF))


@dataclass(frozen=True)
class Hit:
    station: int
    zone: int
    strip: int
    bend: int
    theta: int
    fine: int
    word: int

    @staticmethod
    def decode(word):
        return Hit(station=field(word, 61, 60), zone=field(word, 59, 58), strip=field(word, 57, 46),
                   bend=signed(field(word, 45, 42), 4), theta=field(word, 41, 34),
                   fine=field(word, 33, 30), word=word)

    @property
    def key(self):
        return strip_key(self.zone, self.strip)


# -----------------------------------------------------------------------------
# Output words
# -----------------------------------------------------------------------------
def track_word(rank, crossing, zone, strip, quality, pattern, station_mask, pt):
    return ((1 << 62) | (rank << 60) | ((crossing & 0xFFF) << 48) | (zone << 46) | (strip << 34)
            | (quality << 28) | (pattern << 24) | (station_mask << 20) | (pt << 12))


def status_word(crossing, flags):
    return (2 << 62) | ((crossing & 0xFFF) << 48) | (flags & 0xF)


def marker_word(crossing, count, may_drop):
    return MARKER | ((crossing & 0xFFF) << 48) | (count << 8) | int(may_drop)
