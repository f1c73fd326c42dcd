# -----------------------------------------------------------------------------
# test_model.py : hand-worked checks of the reference model
# -----------------------------------------------------------------------------
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import link, sector, select, tile
from model.stream import FIRST_FRAME, HitSpec, Stream
from model.tile import Candidate, PatternBank
from model.words import (COLUMNS, HALO, STATIONS, TILES, Hit, config_word, field, hit_word,
                         idle_word, marker_word, reserved_word, status_word, strip_key, track_word)

# Unit tests use the eight-pattern bank of the window table in the specification
BANK = PatternBank(8)
NO_MASKS = np.zeros((TILES, STATIONS, COLUMNS), dtype=bool)


# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------
def zone_result(hits, thresholds=(16, 16, 16, 16), masks=NO_MASKS, faults=frozenset()):
    """Candidates per zone for (station, zone, strip) hits of one crossing."""
    keys = [[] for _ in range(STATIONS)]
    for station, zone, strip in hits:
        keys[station].append(strip_key(zone, strip))
    return tile.sweep(BANK, keys, 0, masks, list(thresholds), faults)


def tracks(hits, **options):
    candidates = zone_result(hits, **options)
    return select.best_three({z: select.ghost_cancel(candidates[z]) for z in candidates})


def extended(bits):
    """A 4 x 78 bitmap from (station, column) pairs, column relative to the tile's column 0."""
    bitmap = np.zeros((STATIONS, COLUMNS + 2 * HALO), dtype=bool)
    for station, column in bits:
        bitmap[station, column + HALO] = True
    return bitmap


def weight_words(w1=None, b1=None, w2=None, b2=0, sh1=0, sh2=0):
    w1 = w1 or [[0] * 12 for _ in range(8)]
    b1 = b1 or [0] * 8
    w2 = w2 or [0] * 8

    def pack(values):
        return sum((v & 0xFF) << (8 * b) for b, v in enumerate(values))
    words = [pack(w1[w // 3][4 * (w % 3):4 * (w % 3) + 4]) for w in range(24)]
    words += [pack(b1[:4]), pack(b1[4:]), pack(w2[:4]), pack(w2[4:])]
    return words + [pack([b2, sh1, sh2, 0])]


def run_lines(build, events=()):
    stream = Stream()
    stream.start()
    build(stream)
    stream.finish(2)
    return link.parse(stream.frozen(), events)


# -----------------------------------------------------------------------------
# Geometry and words
# -----------------------------------------------------------------------------
def test_strip_key():
    assert strip_key(1, 400) == (8, 0, 16)
    assert strip_key(1, 448) == (8, 1, 16)
    assert strip_key(3, 2687) == (27, 7, 47)
    assert strip_key(0, 383) == (0, 7, 47)
    assert strip_key(0, 384) == (1, 0, 0)


def test_hit_word_fields():
    word = hit_word(2, 3, 2687, -8, 200, 9, spare=0x1234)
    assert field(word, 63, 62) == 1
    assert field(word, 61, 60) == 2
    assert field(word, 59, 58) == 3
    assert field(word, 57, 46) == 2687
    assert field(word, 45, 42) == 0x8
    assert field(word, 41, 34) == 200
    assert field(word, 33, 30) == 9
    assert field(word, 29, 0) == 0x1234
    hit = Hit.decode(word)
    assert (hit.bend, hit.theta, hit.fine) == (-8, 200, 9)


def test_output_words():
    word = track_word(2, 0xABC, 3, 2000, 35, 7, 0b1011, 255)
    assert field(word, 63, 62) == 1
    assert field(word, 61, 60) == 2
    assert field(word, 59, 48) == 0xABC
    assert field(word, 47, 46) == 3
    assert field(word, 45, 34) == 2000
    assert field(word, 33, 28) == 35
    assert field(word, 27, 24) == 7
    assert field(word, 23, 20) == 0b1011
    assert field(word, 19, 12) == 255
    assert field(word, 11, 0) == 0
    assert status_word(0x123, 0b0110) == 0x8123_0000_0000_0006
    assert marker_word(5, 3, True) == 0xF005_0000_0000_0301


# -----------------------------------------------------------------------------
# Pattern bank and quality
# -----------------------------------------------------------------------------
def test_pattern_windows():
    assert BANK.windows[0] == ((-2, 0), (0, 0), (0, 2), (1, 3))
    assert BANK.windows[1] == ((0, 2), (0, 0), (-2, 0), (-3, -1))
    assert BANK.windows[7] == ((0, 8), (0, 0), (-8, 0), (-12, -4))
    assert BANK.straight == [3, 3, 2, 2, 1, 1, 0, 0]
    ten = PatternBank(10)
    assert ten.windows[8][3] == (5, 15)
    assert ten.straight[0] == 4
    assert PatternBank(6).straight == [2, 2, 1, 1, 0, 0]


def test_quality_and_best_pattern():
    # four stations on pattern 0: 8 * 4 + 3
    best, quality, qv = tile.row_keys(BANK, extended([(0, 9), (1, 10), (2, 11), (3, 12)]), 16)
    assert (best[10], quality[10], qv[10]) == (0, 35, 35)

    # one station only: q = 8 + 3 = 11, below 16, ties go to pattern 0
    best, quality, qv = tile.row_keys(BANK, extended([(1, 20)]), 16)
    assert (best[20], quality[20], qv[20]) == (0, 11, 0)
    best, quality, qv = tile.row_keys(BANK, extended([(1, 20)]), 11)
    assert qv[20] == 11


def test_nms():
    qv = [0] * COLUMNS
    qv[1], qv[2], qv[3] = 5, 5, 3
    qv[10], qv[11] = 4, 6
    qv[47] = 2
    assert tile.nms(qv) == [1, 11, 47]


def test_matched_hit_is_lowest_strip():
    bitmap = extended([(0, 8), (0, 9), (1, 10), (2, 11)])
    stations = tile.matched_stations(BANK, bitmap, 0, 10)
    assert stations == ((1, -2), (1, 0), (1, 1), (0, 0))


def test_row_best_four_order():
    bits = []
    for column, stations in ((4, 2), (14, 4), (24, 3), (34, 4), (44, 2)):
        bits += [(s, column + (0, 0, 1, 2)[s] - (1 if s == 0 else 0)) for s in range(4 - stations, 4)]
    result = tile.row_best(BANK, extended(bits), 16, 0, 0, 0)
    assert [c.strip for c in result][:2] == [14, 34]
    assert len(result) == 4
    assert [c.quality for c in result] == sorted((c.quality for c in result), reverse=True)


# -----------------------------------------------------------------------------
# Sweep: halo, seam, zone boundary, masks, zone best
# -----------------------------------------------------------------------------
def test_halo_between_tiles():
    # key at tile 3 column 47 of row 0, station 3 lands on tile 4 column 1
    result = tracks([(0, 0, 190), (1, 0, 191), (2, 0, 192), (3, 0, 193)])
    assert [(t.strip, t.quality, t.station_mask) for t in result] == [(191, 35, 0b1111)]


def test_ring_seam():
    # row 3 tile 7 column 46; station 3 sits in row 4, tile 0, column 0
    key = 3 * 384 + 7 * 48 + 46
    result = tracks([(0, 0, key - 1), (1, 0, key), (2, 0, key + 1), (3, 0, key + 2)])
    assert [(t.strip, t.quality) for t in result] == [(key, 35)]
    assert strip_key(0, key + 2) == (4, 0, 0)


def test_zone_boundary_reads_zero():
    result = tracks([(0, 0, 2686), (1, 0, 2687), (2, 1, 0), (3, 1, 1)])
    assert sorted((t.zone, t.station_mask) for t in result) == [(0, 0b0011), (1, 0b1100)]


def test_mask_hides_hit_from_neighbour():
    masks = NO_MASKS.copy()
    masks[3, 2, 47] = True
    result = tracks([(0, 0, 190), (1, 0, 191), (2, 0, 191), (3, 0, 193)], masks=masks)
    assert [(t.strip, t.station_mask) for t in result] == [(191, 0b1011)]


def test_masked_empty_row_adds_nothing():
    masks = NO_MASKS.copy()
    masks[3, 0, 40] = True
    hits = [(s, 1, 384 + 3 * 48 + 20 + d) for s, d in zip(range(4), (-1, 0, 1, 2))]
    hits += [(0, 1, 2 * 384 + 3 * 48 + 40)]
    candidates = zone_result(hits, masks=masks)[1]
    assert len([c for c in candidates if c.quality == 35]) == 1
    stale = zone_result(hits, masks=masks, faults={"stale_row_best"})[1]
    assert len([c for c in stale if c.quality == 35]) == 2


def test_zone_best_four_over_rows():
    hits = []
    for row_in_zone, stations in ((0, 2), (1, 4), (2, 3), (4, 4), (6, 2)):
        key = row_in_zone * 384 + 2 * 48 + 20
        hits += [(s, 2, key + (-1, 0, 1, 2)[s]) for s in range(4 - stations, 4)]
    candidates = [c for c in zone_result(hits)[2] if c.tile == 2]
    assert len(candidates) == 4
    assert [c.strip for c in candidates[:3]] == [500, 1652, 884]
    assert [c.quality for c in candidates[:3]] == [35, 35, 27]


def test_enable_matrix():
    enable = tile.enable_matrix([(8, 0, 3), (9, 7, 40), (7, 0, 3), (13, 7, 40)])
    assert enable[8, 0] and enable[7, 7]
    assert enable[9, 7] and enable[10, 0]
    assert enable[7, 0] and not enable[6, 7]
    assert enable[13, 7] and not enable[14, 0]
    assert enable.sum() == 6


# -----------------------------------------------------------------------------
# Ghosts, best three, readback, network
# -----------------------------------------------------------------------------
def candidate(zone, strip, quality, hits):
    stations = [(0, 0)] * 4
    for station, absolute in hits:
        stations[station] = (1, absolute - strip)
    return Candidate(zone, strip, quality, 0, tuple(stations))


def test_only_kept_candidates_cancel():
    a = candidate(1, 100, 35, [(0, 99), (3, 102)])
    b = candidate(1, 110, 27, [(3, 102), (2, 112)])
    c = candidate(1, 120, 19, [(2, 112), (1, 120)])
    assert select.ghost_cancel([c, b, a]) == [a, c]
    assert select.ghost_cancel([c, b, a], {"naive_ghost"}) == [a]


def test_ghost_keeps_three_per_zone():
    separate = [candidate(0, 100 * k, 20 + k, [(1, 100 * k)]) for k in range(5)]
    assert [c.strip for c in select.ghost_cancel(separate)] == [400, 300, 200]


def test_best_three_order():
    kept = {0: [candidate(0, 50, 27, [])], 1: [candidate(1, 10, 35, []), candidate(1, 5, 27, [])],
            2: [candidate(2, 1, 27, [])]}
    assert [(c.zone, c.strip) for c in select.best_three(kept)] == [(1, 10), (0, 50), (1, 5)]


def test_key_table_first_match():
    first = Hit.decode(hit_word(2, 1, 448, 3, 10, 0))
    second = Hit.decode(hit_word(2, 1, 448, -4, 20, 0))
    other_tile = Hit.decode(hit_word(2, 1, 400, 7, 30, 0))
    assert select.lookup([other_tile, first, second], 1, 448) == 1
    assert select.lookup([other_tile, first, second], 1, 448, {"key_last_match"}) == 2
    assert select.lookup([other_tile, first, second], 1, 448, {"key_without_tile"}) == 0


def test_features():
    track = candidate(0, 200, 27, [(0, 199), (2, 203)])
    hits = [[Hit.decode(hit_word(0, 0, 199, -3, 0, 7))], [],
            [Hit.decode(hit_word(2, 0, 203, 5, 255, 14))], []]
    assert select.features(track, hits) == [-5, -3, -128, 0, 0, 0, 31, 5, 127, 0, 0, 0]


def test_network_arithmetic():
    w1 = [[0] * 12 for _ in range(8)]
    w1[0][0] = 1
    w1[1][5] = 2
    w2 = [1, 1, 0, 0, 0, 0, 0, 0]
    words = weight_words(w1=w1, w2=w2)
    assert select.network(words, [100] + [0] * 11) == 100
    assert select.network(words, [-100] + [0] * 11) == 0
    assert select.network(words, [0] * 5 + [127] + [0] * 6) == 127
    assert select.network(weight_words(w1=w1, w2=[3] + [0] * 7), [100] + [0] * 11) == 255
    assert select.network(weight_words(w1=w1, w2=w2, sh1=2, sh2=1), [100] + [0] * 11) == 12
    assert select.network(weight_words(w1=w1, w2=w2, b1=[1] + [0] * 7), [10] + [0] * 11) == 74
    assert select.network(weight_words(w2=[0] * 8, b2=-1), [0] * 12) == 0
    assert select.network(weight_words(w2=[0] * 8, b2=3, sh2=6), [0] * 12) == 3


def test_network_byte_order():
    w1, b1, w2, b2, sh1, sh2 = select.unpack_set(list(range(28)) + [0x00_0B_0A_FF])
    assert w1[0][0:4] == [0, 0, 0, 0]
    assert w1[0][4] == 1
    assert w1[7][8] == 23
    assert b1 == [24, 0, 0, 0, 25, 0, 0, 0]
    assert w2 == [26, 0, 0, 0, 27, 0, 0, 0]
    assert (b2, sh1, sh2) == (-1, 10, 11)


# -----------------------------------------------------------------------------
# Link side
# -----------------------------------------------------------------------------
def test_lane_checks():
    def build(stream):
        first = stream.crossing()
        stream.put(first, 0, hit_word(0, 0, 10, 0, 0, 0))
        stream.put(first + 1, 0, idle_word(0))
        stream.put(first + 2, 0, hit_word(0, 0, 20, 0, 0, 0))
        stream.put(first, 1, hit_word(2, 0, 10, 0, 0, 0))
        stream.put(first + 1, 1, hit_word(1, 0, 11, 0, 0, 0))
        stream.put(first, 2, reserved_word(2))
        stream.put(first + 1, 2, hit_word(2, 0, 12, 0, 0, 0))
        stream.put(first, 3, hit_word(3, 0, 2688, 0, 0, 0))
        stream.put(first + 1, 3, hit_word(3, 0, 13, 0, 0, 0))
    parsed = run_lines(build)
    crossing = parsed.crossings[0]
    assert [[h.strip for h in station] for station in crossing.hits] == [[10], [11], [], [13]]
    assert sorted(e.reason for e in parsed.errors) == [
        "lane 0 hit after non-hit", "lane 1 station 2", "lane 2 hit after non-hit",
        "lane 2 reserved kind", "lane 3 strip 2688"]
    assert crossing.complete_line == crossing.frame_line + 2


def test_completion_at_last_slot():
    def build(stream):
        stream.crossing([HitSpec(0, 0, k) for k in range(15)])
    crossing = run_lines(build).crossings[0]
    assert crossing.complete_line == FIRST_FRAME + 14
    assert len(crossing.hits[0]) == 15


def test_configuration_lowest_lane():
    def build(stream):
        stream.crossing(configs=[(3, 2, 0x110, 5), (3, 1, 0x111, 6), (4, 3, 0x112, 7)])
    parsed = run_lines(build)
    assert [(w.lane, w.address, w.data) for w in parsed.writes] == [(1, 0x111, 6), (3, 0x112, 7)]
    assert [e.flag for e in parsed.errors] == [2]


def test_framing():
    def build(stream):
        stream.put(2, 0, config_word(0, 0x110, 1))
        stream.crossing()
        second = stream.crossing(slots=7)
        stream.crossing()
        stream.crossing()
        stream.frame(second + 22, 0)
    parsed = run_lines(build)
    frames = [(c.number, c.frame_line) for c in parsed.crossings]
    assert frames[:5] == [(0, 8), (1, 23), (2, 30), (3, 45), (4, 60)]
    assert parsed.writes == []
    assert [e.reason for e in parsed.errors] == ["link_frame off slot 0", "link_frame missing"]


def test_link_reset_restarts_numbering():
    def build(stream):
        for _ in range(8):
            stream.crossing()
        for line in range(60, 60 + 30):
            stream.frame(line, 0)
    events = [link.ResetEvent(62, link.LINK_RESET, 16)]
    parsed = run_lines(build, events)
    assert [(c.epoch, c.number, c.frame_line) for c in parsed.crossings][3:7] == [
        (0, 3, 53), (1, 0, 98), (1, 1, 113), (1, 2, 128)]
    assert parsed.crossings[3].last_line == 61
    with pytest.raises(link.StimulusError):
        run_lines(lambda stream: [stream.crossing() for _ in range(4)],
                  [link.ResetEvent(35, link.LINK_RESET, 16)])


# -----------------------------------------------------------------------------
# Configuration, status and reset marks
# -----------------------------------------------------------------------------
def test_register_map():
    config = sector.Config()
    assert config.apply(0x223, 0xFFFF) is None
    assert config.apply(0x000 + 37, 0xDEADBEEF) == "weight"
    assert config.apply(0x100, 0xF5) == "set"
    assert config.apply(0x113, 0xFFC0 | 20) == "sweep"
    assert config.apply(0x236, 0x8001) == "sweep"
    assert config.apply(0x101, 1) is None
    assert config.apply(0x300, 1) is None
    assert config.sram[37] == 0xDEADBEEF
    assert config.weight_set == 5
    assert config.thresholds == [16, 16, 16, 20]
    assert np.flatnonzero(config.masks[3, 1]).tolist() == [32, 47]
    assert config.masks.sum() == 2


def sparse_stream(configs_before=(), configs_during=()):
    stream = Stream()
    stream.start()
    stream.crossing()
    writes = [(w, 0x01010101) for w in range(28)] + [(28, 0)]
    stream.crossing(configs=[(k, 0, a, d) for k, (a, d) in enumerate(writes[:15])])
    stream.crossing(configs=[(k, 0, a, d) for k, (a, d) in enumerate(writes[15:])] + list(configs_before))
    stream.crossing()
    hits = [HitSpec(s, 3, 6 * 384 + 6 * 48 + 24 + d) for s, d in zip(range(4), (-1, 0, 1, 2))]
    first = stream.crossing(hits, configs=configs_during)
    stream.finish()
    return stream, first


def test_threshold_applies_from_next_sweep():
    stream, _ = sparse_stream(configs_before=[(14, 0, 0x113, 36)])
    assert sector.run(stream.frozen()).words() == []
    stream, _ = sparse_stream(configs_during=[(12, 1, 0x113, 36)])
    assert len(sector.run(stream.frozen()).words()) == 1
    stream, _ = sparse_stream(configs_during=[(6, 1, 0x113, 36)])
    with pytest.raises(link.StimulusError):
        sector.run(stream.frozen())


def test_status_flags_clear():
    stream = Stream()
    stream.start()
    stream.crossing()
    stream.put(stream.line - 10, 2, reserved_word(2))
    for _ in range(6):
        stream.crossing()
    stream.crossing(configs=[(0, 0, 0xFFF, 0)])
    stream.crossing(configs=[(1, 0, 0xFFF, 0)])
    stream.finish()
    words = sector.run(stream.frozen()).words()
    assert words == [status_word(7, 0b0010), status_word(8, 0)]


def status_requests(*offsets):
    """Requests at these offsets from crossing 7's first line, a protocol error in crossing 0."""
    stream = Stream()
    stream.start()
    stream.crossing()
    stream.put(stream.line - 10, 2, reserved_word(2))
    for _ in range(9):
        stream.crossing()
    for offset in offsets:
        stream.put(FIRST_FRAME + 7 * 15 + offset, 0, config_word(0, 0xFFF, 0))
    stream.finish()
    return stream.frozen()


def test_status_request_pair():
    assert sector.run(status_requests(0, 1)).words() == [status_word(7, 0b0010)]
    assert sector.run(status_requests(1, 2)).words() == [status_word(7, 0b0010)]
    assert sector.run(status_requests(0, 1, 16)).words() == [status_word(7, 0b0010), status_word(8, 0)]
    for offsets in ((0, 2), (1, 15), (2, 15)):
        with pytest.raises(link.StimulusError, match="status word of its own"):
            sector.run(status_requests(*offsets))


def test_reset_marks():
    stream, first = sparse_stream()
    stream.reset(first + 1, link.CORE_RESET, 40)
    assert sector.run(stream.frozen(), stream.events).entries == []
    stream, first = sparse_stream()
    stream.reset(first + 40, link.CORE_RESET, 40)
    entries = sector.run(stream.frozen(), stream.events).entries
    assert len(entries) == 1 and entries[0].may_drop
    stream, first = sparse_stream()
    stream.reset(first + 200, link.CORE_RESET, 40)
    entries = sector.run(stream.frozen(), stream.events).entries
    assert len(entries) == 1 and not entries[0].may_drop


def test_fifo_burst_during_network_run():
    stream, first = sparse_stream()
    stream.finish(12)
    for k in range(29):
        stream.put(first + 24 + 6 * k, 0, config_word(0, 32 + k, k))
    assert len(sector.run(stream.frozen()).words()) == 1
    stream, first = sparse_stream()
    stream.finish(12)
    for k in range(29):
        stream.put(first + 24 + k, 0, config_word(0, 32 + k, k))
    with pytest.raises(link.StimulusError, match="overflow the FIFO"):
        sector.run(stream.frozen())


def test_write_before_link_reset():
    stream, first = sparse_stream()
    stream.finish(8)
    stream.put(first + 60, 0, config_word(0, 0x111, 30))
    stream.reset(first + 70, link.LINK_RESET, 8)
    sector.run(stream.frozen(), stream.events)
    stream, first = sparse_stream()
    stream.finish(8)
    stream.put(first + 65, 0, config_word(0, 0x111, 30))
    stream.reset(first + 70, link.LINK_RESET, 8)
    with pytest.raises(link.StimulusError, match="dropped by the link reset"):
        sector.run(stream.frozen(), stream.events)


def test_cases_are_current(tmp_path):
    """The committed case files are what the generators write for the RTL's NUM_PATTERNS."""
    root = Path(__file__).resolve().parent.parent
    for generator in (root / "model" / "gen_cases.py", root / "tests" / "gen_directed.py"):
        subprocess.run([sys.executable, str(generator), str(tmp_path)], check=True, capture_output=True)
    written = sorted(p.name for p in tmp_path.glob("*.hex"))
    committed = sorted(p.name for p in (root / "tests" / "cases").glob("*.hex"))
    assert written == committed
    for name in written:
        assert (tmp_path / name).read_bytes() == (root / "tests" / "cases" / name).read_bytes(), name


def test_status_request_during_core_reset():
    stream, first = sparse_stream()
    stream.finish(8)
    stream.reset(first + 60, link.CORE_RESET, 0)
    stream.put(first + 64, 0, config_word(0, 0xFFF, 0))
    assert all(field(w, 63, 62) != 2 for w in sector.run(stream.frozen(), stream.events).words())
    stream, first = sparse_stream()
    stream.finish(8)
    stream.reset(first + 60, link.CORE_RESET, 0)
    stream.put(first + 61, 0, config_word(0, 0xFFF, 0))
    with pytest.raises(link.StimulusError, match="near a core reset"):
        sector.run(stream.frozen(), stream.events)
