# -----------------------------------------------------------------------------
# select.py : ghost cancellation, best three, readback and network
# -----------------------------------------------------------------------------
from model.words import NETWORK_WORDS, SET_WORDS, STATIONS, signed, strip_key
from model.tile import zone_order


# -----------------------------------------------------------------------------
# Ghost cancellation and best three
# -----------------------------------------------------------------------------
def ghost_cancel(candidates, faults=frozenset()):
    """Kept candidates of one zone, best first."""
    remaining = sorted(candidates, key=zone_order)
    if "naive_ghost" in faults:
        survivors = [c for i, c in enumerate(remaining)
                     if not any(c.shares_hit(better) for better in remaining[:i])]
        return survivors[:3]
    kept = []
    while remaining and len(kept) < 3:
        best = remaining.pop(0)
        kept.append(best)
        remaining = [c for c in remaining if not c.shares_hit(best)]
    return kept


def best_three(kept_by_zone):
    kept = [c for zone in sorted(kept_by_zone) for c in kept_by_zone[zone]]
    return sorted(kept, key=lambda c: (-c.quality, c.zone, c.strip))[:3]


# -----------------------------------------------------------------------------
# Key table lookup
# -----------------------------------------------------------------------------
def lookup(station_hits, zone, strip, faults=frozenset()):
    """Key-table index of a track hit: first match in arrival order."""
    row, tile, column = strip_key(zone, strip)
    order = list(range(len(station_hits)))
    if "key_last_match" in faults:
        order.reverse()
    for index in order:
        hit_row, hit_tile, hit_column = station_hits[index].key
        if "key_without_tile" in faults:
            if (hit_row, hit_column) == (row, column):
                return index
        elif (hit_row, hit_tile, hit_column) == (row, tile, column):
            return index
    raise LookupError(f"no hit for zone {zone} strip {strip}")


# -----------------------------------------------------------------------------
# Features and network
# -----------------------------------------------------------------------------
def features(track, station_hits, faults=frozenset(), ring=None):
    """Twelve INT8 inputs of one track; ring replaces the words read back."""
    x = [0] * (3 * STATIONS)
    for s in range(STATIONS):
        flag, offset = track.stations[s]
        if not flag:
            continue
        try:
            index = lookup(station_hits[s], track.zone, track.strip + offset, faults)
        except LookupError:
            if not faults:
                raise
            continue
        words = ring[s] if ring is not None and index < len(ring[s]) else station_hits[s]
        hit = words[index]
        x[3 * s] = 8 * offset + (hit.fine >> 1)
        x[3 * s + 1] = hit.bend
        x[3 * s + 2] = hit.theta - 128
    return x


def unpack_set(words):
    """W1, b1, W2, b2, sh1, sh2 from the 29 words of one weight set."""
    def byte(word, b):
        return signed(word >> (8 * b), 8)
    w1 = [[0] * 12 for _ in range(8)]
    for w in range(24):
        for b in range(4):
            w1[w // 3][4 * (w % 3) + b] = byte(words[w], b)
    b1 = [byte(words[24 + j // 4], j % 4) for j in range(8)]
    w2 = [byte(words[26 + j // 4], j % 4) for j in range(8)]
    b2 = byte(words[28], 0)
    sh1 = (words[28] >> 8) & 0xF
    sh2 = (words[28] >> 16) & 0xF
    return w1, b1, w2, b2, sh1, sh2


def network(words, x):
    w1, b1, w2, b2, sh1, sh2 = unpack_set(words)
    hidden = []
    for j in range(8):
        a = sum(x[i] * w1[j][i] for i in range(12)) + 64 * b1[j]
        hidden.append(min(127, max(0, a) >> sh1))
    o = sum(hidden[j] * w2[j] for j in range(8)) + 64 * b2
    return min(255, max(0, o) >> sh2)


def set_words(sram, weight_set, unwritten=None):
    """The 29 words of a set; unwritten words read as the given value or raise."""
    base = SET_WORDS * weight_set
    words = [sram[base + w] if sram[base + w] is not None else unwritten for w in range(NETWORK_WORDS)]
    if any(word is None for word in words):
        raise ValueError(f"weight set {weight_set} read before it was written")
    return words
