#!/usr/bin/env python3
"""Writes the testbench's stimulus and expected results under tests/cases/<run>/."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from stimulus import Scenario, Settings, model, edge_time, first_edge_after, set_lanes, RING_NS  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
GENERATOR = "tests/gen_cases.py"

MBIST_CYCLES = 8000
# mbist_done is checked right after the edge where the specification has it rise
MBIST_DONE_EDGE = 2582
MBIST_SESSIONS = 12


def start(sc, settings, core_cycles=3):
    """Both resets at time zero, then the settings written from the ring's third edge."""
    sc.core_reset(core_cycles)
    sc.ring_reset(3)
    sc.ring_idle(2)
    sc.write_settings(settings)
    sc.ring_idle(20)
    sc.idle_until(first_edge_after(sc.ring_time))


def ring_done(sc, extra=0):
    """Core idles until the ring stream has finished its work."""
    sc.idle_until(first_edge_after(sc.ring_time) + extra)


def belt_scene(sc, shift, seed, noise_seed, density=6, drift=0):
    sc.belt(shift, seed, drift)
    sc.noise(noise_seed, density)


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


# workloads

def grid(rows, cols):
    return [(r, c) for r in rows for c in cols]


FULL_ROWS = (4, 17, 30, 43)
FULL_COLS = tuple(3 + 15 * j + (j % 3) for j in range(16))


def full_load(seed):
    sc = Scenario("full_load", seed)
    start(sc, Settings(900, 4, 4))
    rng = random.Random(seed)
    shift = 0
    drift = 0
    for k in range(6):
        move = 0 if k == 0 else 1
        error = 0 if k == 0 else rng.choice((-1, 0, 1))
        shift += move
        drift += 0 if k == 0 else rng.choice((-1, 0, 0, 1))
        belt_scene(sc, shift, 11, 100 + k, density=6, drift=drift)
        cands = [(r + shift, c + drift) for r, c in grid((FULL_ROWS[k],), FULL_COLS)] if k < 4 else []
        if k == 5:
            sc.mark("frame_end")
        info = sc.frame(move + error, cands, margin=0, marks=(k == 4), measure=(k >= 4))
        expect(info["tracked"], "full_load frame %d not tracked" % k)
    expect(len(sc.model.live) == 64, "full_load ends with %d live tracks" % len(sc.model.live))
    steady = [r for r in sc.model.records if r.trailer in sc.measure_frames]
    expect(len(steady) == 128 and all(r.passes == model.PASSES for r in steady), "full_load steady frames")
    sc.ring_at_edge(sc.now() + 20)
    sc.read_status()
    ring_done(sc, 20)
    return sc


def quarter_load(seed):
    sc = Scenario("quarter_load", seed)
    start(sc, Settings(900, 4, 4))
    period_gap = model.ready_cycles(64, 0)
    shift = 0
    for k in range(4):
        move = 0 if k == 0 else 1
        shift += move
        belt_scene(sc, shift, 12, 200 + k, density=6)
        cands = [(r + shift, c) for r, c in grid((FULL_ROWS[1],), FULL_COLS)] if k == 0 else []
        if k == 3:
            sc.mark("frame_end")
        info = sc.frame(move, cands, gap_after=period_gap if k else None, margin=period_gap - model.ready_cycles(0, 16),
                        marks=(k == 2))
        expect(info["tracked"], "quarter_load frame %d not tracked" % k)
    expect(len(sc.model.live) == 16, "quarter_load live tracks")
    sc.ring_at_edge(sc.now() + 20)
    sc.read_status()
    ring_done(sc, 20)
    return sc


def idle(seed):
    sc = Scenario("idle", seed)
    start(sc, Settings(900, 4, 4))
    sc.idle(500)
    period = 1 + model.DATA_WORDS + 1 + model.ready_cycles(64, 0)
    begin = sc.now()
    sc.mark("frame_start", begin)
    sc.mark("track_start", begin + model.DATA_WORDS + 1)
    sc.mark("track_end", begin + model.DATA_WORDS + 1 + model.ready_cycles(64, 0))
    sc.mark("frame_end", begin + period)
    sc.idle(period + 100)
    sc.ring_at_edge(sc.now() + 20)
    sc.read_status()
    ring_done(sc, 20)
    return sc


def mbist_common(sc, fail, end=True):
    sc.core_reset(3, mbist=True)
    sc.ring_reset(3)
    sc.ring_idle(2)
    sc.write_settings(Settings(900, 4, 4))
    sc.idle(400)
    # the west stream is ignored during the march
    sc.fill(0x33)
    sc.frame(0, [(5, 5)], gap_after=200)
    sc.mbist_check(MBIST_CYCLES - sc.now(), done=True, fail=fail)
    if end:
        sc.core_reset(3, mbist=False)
        sc.mbist_check(1, done=False, fail=False)


def good_frames(sc, noise_seed):
    """Two frames tracked after the march, then a status read."""
    sc.idle(300)
    belt_scene(sc, 0, 13, noise_seed)
    sc.frame(0, grid((10, 40), (20, 90, 160, 230)))
    belt_scene(sc, 2, 13, noise_seed + 1)
    sc.frame(2, [])
    expect(len(sc.model.records) == 8, "%s records" % sc.name)
    sc.ring_at_edge(sc.now() + 20)
    sc.read_status()
    ring_done(sc, 20)


def mbist(seed):
    sc = Scenario("mbist", seed)
    mbist_common(sc, fail=False)
    good_frames(sc, 301)
    return sc


def mbist_fault(seed):
    """One MBIST session for each macro, run with +sram_fault=each."""
    sc = Scenario("mbist_fault", seed)
    mbist_common(sc, fail=True, end=False)
    for _ in range(MBIST_SESSIONS - 1):
        sc.core_reset(3, mbist=True)
        sc.mbist_check(MBIST_DONE_EDGE, done=True, fail=True)
    sc.core_reset(3, mbist=False)
    sc.mbist_check(1, done=False, fail=False)
    good_frames(sc, 311)
    return sc


# review cases

TIE_A = (28, 116)
TIE_B = (28, 172)


def edges(seed):
    sc = Scenario("edges", seed)
    start(sc, Settings(1024, 4, 4))
    corners = [(0, 0), (0, 248), (56, 0), (56, 248), (0, 120), (56, 60), (28, 0), (28, 248),
               (20, 60), (40, 200), TIE_A, TIE_B, (57, 10), (10, 249), (63, 255), (44, 30)]
    schedule = [(0, 0, corners),
                (0, 0, [(56, 120), (0, 200), (57, 200), (20, 249)]),
                (3, 3, [(2, 32), (54, 140)]),
                (6, 6, []),
                (-8, -8, [])]
    shift = 0
    tie_records = []
    for k, (displacement, move, cands) in enumerate(schedule):
        shift += move
        belt_scene(sc, shift, 14, 400 + k)
        sc.rect(16, 104, 32, 40, 77)
        sc.rect(16, 160, 32, 40, 140)
        if k == 1:
            sc.rect(TIE_A[0], TIE_A[1], 1, 1, 82)
            sc.rect(TIE_B[0] + 7, TIE_B[1] + 7, 1, 1, 145)
        before = len(sc.model.records)
        info = sc.frame(displacement, cands)
        expect(info["tracked"], "edges frame %d" % k)
        if k == 1:
            tie_records = [(r.row, r.col) for r in sc.model.records[before:]]
    expect((28, 117) in tie_records and (27, 172) in tie_records, "edges: flat-window ties %s" % tie_records)
    edges_table(sc, shift)
    edges_displacement(sc, shift)
    stats = sc.model.stats
    for name in ("retired_no_valid_offset", "short_search", "dropped_edge", "missed", "dropped_covered"):
        expect(stats.get(name), "edges: no case of " + name)
    sc.ring_at_edge(sc.now() + 20)
    sc.read_status()
    ring_done(sc, 20)
    return sc


def edges_displacement(sc, shift):
    """Large displacements, one of them reached through a pending sum, so that each bit of the
    records' displacement field takes a value apart from its neighbours."""
    steps = [(48, 0), (-24, 0), (24, 0), (-10, -30)]
    for k, (displacement, pending) in enumerate(steps):
        if pending:
            belt_scene(sc, shift, 14, 490 + k)
            sc.frame(pending, words=2000, gap_after=model.IDLE_CYCLES)
        shift += displacement + pending
        belt_scene(sc, shift, 14, 480 + k)
        before = len(sc.model.records)
        info = sc.frame(displacement)
        fields = {r.displacement for r in sc.model.records[before:]}
        expect(info["tracked"] and fields == {displacement + pending},
               "edges: displacement %d gave records with %s" % (displacement + pending, fields))

    # the only record that sets bit 6 of the field without bit 7 is d = 64 from a track at table row -4,
    # so a track taken at row 0 misses once at row -4 and is then found at row 56
    column = 124
    belt_scene(sc, shift, 14, 484)
    sc.label(0, column, 12, 14)
    sc.frame(0, [(0, column)])
    table = sc.model.tables[sc.model.parity]
    slots = [s for s in sc.model.live if (table[s].row, table[s].col, table[s].age) == (0, column, 0)]
    expect(len(slots) == 1, "edges: no track taken at row 0")
    slot = slots[0]

    shift -= 4
    belt_scene(sc, shift, 14, 485)
    sc.frame(-4)
    entry = sc.model.tables[sc.model.parity][slot]
    expect(slot in sc.model.live and (entry.row, entry.col, entry.conf) == (-4, column, 3),
           "edges: slot %d not held at table row -4" % slot)

    shift += 64
    belt_scene(sc, shift, 14, 486)
    sc.label(56, column, 12, 14)
    before = len(sc.model.records)
    info = sc.frame(64)
    records = [(r.slot, r.row, r.col, r.sad, (r.word() >> 14) & 0xFF) for r in sc.model.records[before:]]
    expect(info["tracked"] and records == [(slot, 56, column, 0, 0x40)] and sc.model.live == {slot},
           "edges: displacement 64 from table row -4 gave %s" % records)


# matches one row and column from a candidate on either side, with many bits set in the rows and
# columns that the distance comparators see; the candidate at trailer index j is covered by COVER[j]
COVER = [(6, 14, 1), (7, 47, -1), (14, 78, 1), (15, 231, -1), (22, 46, 1), (23, 15, -1), (30, 78, 1),
         (39, 47, -1), (46, 214, 1)]
SIDE_A = (54, 100)
SIDE_EDGE = (10, 248)
SIDE_B = (54, 170)


def free_places(sc, taken, count):
    """Band positions clear of the flat rectangles and of every position taken."""
    places = []
    for row in range(0, 57, 7):
        for col in range(4, 245, 12):
            if 5 <= row <= 51 and (95 <= col <= 145 or 151 <= col <= 201):
                continue
            if any(abs(row - r) <= 6 and abs(col - c) <= 6 for r, c in taken + places):
                continue
            places.append((row, col))
            if len(places) == count:
                return places
    raise AssertionError("edges: no room for %d more tracks" % count)


def edges_table(sc, shift):
    """Covered candidates, side moves before a region at the band's side edge, and the table grown to slots 24 and 51."""
    model_table = sc.model.tables[sc.model.parity]
    taken = [(model_table[s].row, model_table[s].col) for s in sc.model.live]
    cover = [(r, c) for r, c, _ in COVER]
    expect(sorted(set(range(64)) - sc.model.live)[:12] == [2, 3, 5, 13] + list(range(17, 25)),
           "edges: free slots before the table frames")

    def scene(k, side):
        belt_scene(sc, shift, 14, 450 + k)
        sc.rect(16, 104, 32, 40, 77)
        sc.rect(16, 160, 32, 40, 140)
        sc.label(SIDE_A[0], SIDE_A[1] + side, 9, 14)
        sc.label(SIDE_B[0], SIDE_B[1] - side, 10, 14)

    # slots 2 and 5 take labels that move two columns, and slots 3 and 6 sit on the side edges
    scene(0, 0)
    info = sc.frame(0, [SIDE_A, SIDE_EDGE, SIDE_B] + cover)
    expect(info["tracked"] and max(sc.model.live) == 24 and len(sc.model.live) == 25, "edges: table to slot 24")

    # every candidate covered from one row and column away; the highest live slot is 24
    places = free_places(sc, taken + cover + [SIDE_A, SIDE_EDGE, SIDE_B, (SIDE_A[0], SIDE_A[1] + 2),
                                              (SIDE_B[0], SIDE_B[1] - 2)], 27)
    covered = sc.model.stats.get("dropped_covered", 0)
    before = len(sc.model.records)
    scene(1, 2)
    info = sc.frame(0, [(r + side, c + side) for r, c, side in COVER] + places[:7])
    records = {r.slot: (r.row, r.col) for r in sc.model.records[before:]}
    expect(info["tracked"] and sc.model.stats["dropped_covered"] - covered == len(COVER), "edges: covered candidates")
    expect(records.get(2) == (SIDE_A[0], SIDE_A[1] + 2) and records.get(5) == (SIDE_B[0], SIDE_B[1] - 2)
           and records.get(3, (0, 0))[1] == 248 and records.get(6, (0, 1))[1] == 0 and 24 in records,
           "edges: side moves and slot 24 %s" % records)

    # the table grows to slot 51
    scene(2, 2)
    sc.frame(0, places[7:23])
    scene(3, 2)
    sc.frame(0, places[23:27])
    before = len(sc.model.records)
    scene(4, 2)
    sc.frame(0, [])
    expect(max(sc.model.live) == 51 and any(r.slot == 51 for r in sc.model.records[before:]), "edges: table to slot 51")


LOST_DISPLACEMENT = (0, 2, 2, 0, 4, 0)
LOST_LABELS = {
    1: [(20, 40), (22, 40), (24, 40), (24, 40), (28, 40), (28, 40)],
    2: [(20, 53), (22, 53), (24, 53), (24, 51), (26, 53), (26, 53)],
    3: [(40, 100), None, None, (45, 101), (49, 101), (49, 101)],
    4: [(40, 160), None, None, None, None, (48, 160)],
    5: [(52, 200), (54, 200), (56, 200), (56, 201), (56, 201), (56, 201)],
    6: [(50, 230), (52, 230), (54, 230), (54, 230), (56, 230), (56, 230)],
}


def lost(seed):
    sc = Scenario("lost", seed)
    start(sc, Settings(1024, 8, 12))
    for k, displacement in enumerate(LOST_DISPLACEMENT):
        belt_scene(sc, 0, 15, 500 + k)
        for number, places in LOST_LABELS.items():
            if places[k] is not None:
                sc.label(places[k][0], places[k][1], number, 15)
        cands = [LOST_LABELS[n][0] for n in sorted(LOST_LABELS)] if k == 0 else []
        info = sc.frame(displacement, cands)
        expect(info["tracked"], "lost frame %d" % k)
        if k == 3:
            sc.ring_at_edge(sc.now())
            sc.read_status()
            ring_done(sc)
    slots = {}
    for record in sc.model.records:
        slots.setdefault(record.frame, []).append((record.slot, record.row, record.col, record.passes))
    expect(all(s != 1 for f in (3, 4, 5) for s, *_ in slots.get(f, [])), "lost: slot 1 must stay retired")
    expect(all(s != 3 for f in (4, 5) for s, *_ in slots.get(f, [])), "lost: slot 3 must stay retired")
    expect((4, 56, 201, 1) in slots.get(4, []), "lost: record of a search with one pass %s" % slots.get(4))
    expect((2, 45, 101, model.PASSES) in slots.get(3, []), "lost: missed track found again %s" % slots.get(3))
    sc.ring_at_edge(sc.now() + 20)
    sc.read_status()
    ring_done(sc, 20)
    return sc


DUP_ROWS = (2, 16, 30, 44)
DUP_COLS = tuple(3 + 15 * j for j in range(16))


def dup(seed):
    sc = Scenario("dup", seed)
    start(sc, Settings(1024, 6, 12))
    shift = 0
    # label pair that converges in frame 2, at rows clear of the grid by more than dist_row
    pair_row = 9
    for k in range(6):
        move = 0 if k == 0 else 2
        shift += move
        belt_scene(sc, shift, 16, 600 + k)
        left, right = (pair_row + shift, 100), (pair_row + shift, 114 if k < 2 else 112)
        sc.label(left[0], left[1], 1, 16)
        sc.label(right[0], right[1], 1, 17)
        # an early slot and a late one that converge after more than 16 other matches
        early, late = (37 + shift, 60), (37 + shift, 74 if k < 5 else 72)
        sc.label(early[0], early[1], 2, 16)
        if k >= 4:
            sc.label(late[0], late[1], 3, 16)
        if k == 0:
            cands = [(r, c) for r, c in grid((DUP_ROWS[0],), DUP_COLS[:15])] + [early]
        elif k == 1:
            cands = [(r + shift, c) for r, c in grid((DUP_ROWS[1],), DUP_COLS[:14])] + [left, right]
        elif k == 2:
            relisted = (DUP_ROWS[0] + shift, DUP_COLS[3])
            near_dup = (pair_row + shift + 1, 110)
            doubled = (DUP_ROWS[2] + shift, DUP_COLS[0])
            cands = ([relisted, near_dup, doubled, doubled, (57, 90), (20, 250)] +
                     [(r + shift, c) for r, c in grid((DUP_ROWS[2],), DUP_COLS[1:11])])
        elif k == 3:
            cands = [(r + shift, c) for r, c in grid((DUP_ROWS[3],), DUP_COLS)]
        elif k == 4:
            # six free slots: the first six here take them and the rest find the table full
            cands = [late] + [(31, 5 + 16 * j) for j in range(10)]
            cands += [(r + shift, c) for r, c in grid((DUP_ROWS[2],), DUP_COLS[11:])]
        else:
            cands = []
        duplicates = sc.model.stats.get("retired_duplicate", 0)
        info = sc.frame(move, cands)
        expect(info["tracked"], "dup frame %d" % k)
        if k == 1:
            expect(len([r for r in sc.model.records if r.frame == 1]) == 16, "dup: DR-5 frame lost tracks")
        if k == 4:
            expect(len(sc.model.live) == 64, "dup: table not full")
    last = [(r.slot, r.row, r.col) for r in sc.model.records if r.frame == 5]
    expect((15, 47, 60) in last and not any(r[1:] == (47, 72) for r in last)
           and sc.model.stats["retired_duplicate"] == duplicates + 1 and len(sc.model.live) == 63,
           "dup: the late slot must be retired against slot 15 after 16 other matches %s" % last)
    stats = sc.model.stats
    for name in ("retired_duplicate", "dropped_covered", "dropped_near", "dropped_full", "dropped_edge"):
        expect(stats.get(name), "dup: no case of " + name)
    dup_far(sc)
    dup_history(sc)
    dup_offsets(sc)
    sc.ring_at_edge(sc.now() + 20)
    sc.read_status()
    ring_done(sc, 20)
    return sc


# (28, 120) first, then fifteen places at least 12 rows or 20 columns from it and from each other
FAR_FIRST = (28, 120)
FAR_GRID = grid((4, 16, 28, 40, 52), (10, 40, 70))
FAR_SECOND = [(50, 20 + 40 * j) for j in range(6)]


def flat_frame(sc, value, cands=(), settings=None):
    """A frame of one band value at displacement 0; returns its records and the slots retired as duplicates."""
    if settings is not None:
        sc.ring_at_edge(sc.now())
        sc.write_settings(settings)
        sc.ring_idle(20)
        ring_done(sc, 10)
    sc.fill(value)
    before = len(sc.model.records)
    duplicates = sc.model.stats.get("retired_duplicate", 0)
    info = sc.frame(0, cands)
    expect(info["tracked"], "dup: flat frame not tracked")
    records = [(r.slot, r.row, r.col) for r in sc.model.records[before:]]
    return records, sc.model.stats.get("retired_duplicate", 0) - duplicates


def dup_far(sc):
    """A slot that meets slot 0 with 21 matches between them, from a table that starts empty."""
    def flat(value, cands=(), settings=None):
        return flat_frame(sc, value, cands, settings)

    # a stray word retires every track at the next header, so the slots are taken again from 0
    sc.word(0x12345678)
    sc.idle(model.IDLE_CYCLES)
    flat(100, [FAR_FIRST] + FAR_GRID, Settings(1024, 4, 4))
    table = sc.model.tables[sc.model.parity]
    expect(sc.model.live == set(range(16)) and (table[0].row, table[0].col) == FAR_FIRST,
           "dup: slots 0 to 15 from the first flat frame %s" % sorted(sc.model.live))
    records, _ = flat(101, FAR_SECOND)
    expect(len(records) == 16 and sc.model.live == set(range(22)), "dup: slots 16 to 21 %s" % records)

    # nothing confirms at a threshold of 0, so the candidate at slot 0's place is taken
    records, _ = flat(100, [FAR_FIRST], Settings(0, 4, 4))
    table = sc.model.tables[sc.model.parity]
    expect(not records and sc.model.live == set(range(23)) and (table[22].row, table[22].col) == FAR_FIRST
           and sc.model.stats.get("missed", 0) >= 22, "dup: slot 22 at slot 0's place %s" % records)

    # slot 22 is retired in the next frame that confirms, against slot 0
    for k in range(4):
        records, retired = flat(100 + k % 2, settings=Settings(1024, 4, 4) if k == 0 else None)
        expect(len(records) == 22 and all(slot != 22 for slot, _, _ in records)
               and (0, FAR_FIRST[0], FAR_FIRST[1]) in records and retired == (1 if k == 0 else 0)
               and sc.model.live == set(range(22)),
               "dup: frame %d after slot 22 was taken gave %s" % (k, records))


# kept tracks on a grid clear of (0, 0), farther apart than the distances of 4 and 4
HISTORY_PLACES = grid(range(4, 57, 7), range(8, 249, 15))
# kept tracks before each round, and the kept indices whose places the round's duplicates take
HISTORY_ROUNDS = [(32, range(0, 16)), (48, range(16, 32)), (56, range(32, 40)),
                  (62, range(40, 42)), (62, range(42, 44)), (62, range(44, 46)),
                  (63, range(46, 47))]


def dup_history(sc):
    """Each match history entry from 0 to 46 as the only partner of a duplicate, 16 or more matches back."""
    places = HISTORY_PLACES
    settings = Settings(1024, 4, 4)
    expect(sc.model.active == settings, "dup: history block starts at %r" % sc.model.active)

    # a stray word empties the table again
    sc.word(0x12345678)
    sc.idle(model.IDLE_CYCLES)
    records, _ = flat_frame(sc, 100, places[:16])
    expect(not records and sc.model.live == set(range(16)), "dup: history block's first slots %s" % records)

    kept = 16
    duplicates = []
    tested = set()
    for target, indices in HISTORY_ROUNDS + [(63, ())]:
        # every kept slot confirms in place, the round's duplicates retire and new tracks fill up to the target
        records, retired = flat_frame(sc, 100, places[kept:target], settings if duplicates else None)
        table = sc.model.tables[sc.model.parity]
        expect(records == [(slot, places[slot][0], places[slot][1]) for slot in range(kept)]
               and retired == len(duplicates) and sc.model.live == set(range(target))
               and all((table[slot].row, table[slot].col) == places[slot] for slot in range(target)),
               "dup: history frame with %d kept and duplicates of %s gave %s, %d retired"
               % (kept, duplicates, records, retired))
        for index in duplicates:
            partners = [k for k, (_, row, col) in enumerate(records)
                        if abs(row - places[index][0]) <= 4 and abs(col - places[index][1]) <= 4]
            expect(partners == [index] and kept - 1 - index >= 16,
                   "dup: kept index %d is not the only partner behind the set" % index)
            tested.add(index)
        kept = target
        duplicates = list(indices)
        if not duplicates:
            break

        # at a threshold of 0 every track misses, and the duplicates take the slots above the kept ones
        records, _ = flat_frame(sc, 101, [places[index] for index in duplicates], Settings(0, 4, 4))
        table = sc.model.tables[sc.model.parity]
        expect(not records and sc.model.live == set(range(kept + len(duplicates)))
               and all((table[kept + j].row, table[kept + j].col) == places[index]
                       for j, index in enumerate(duplicates))
               and all(table[slot].conf >= 3 for slot in range(kept)),
               "dup: duplicates of kept indices %s not taken above slot %d" % (duplicates, kept - 1))
    expect(tested == set(range(47)), "dup: history entries tested %s" % sorted(tested))


# homes of four groups of tracks, one a grid row, taken as candidates in the frames 0 to 3 of the
# offset block; neighbouring rows are staggered by half the column pitch
OFFSET_GROUPS = [[(19, 12 + 16 * j) for j in range(15)], [(4, 4 + 16 * j) for j in range(16)],
                 [(34, 4 + 16 * j) for j in range(16)], [(49, 12 + 16 * j) for j in range(15)]]
OFFSET_DISPLACEMENTS = (0, 3, -1, -2, 1)
OFFSET_SEED = 21


def planned_offset(slot, frame):
    """Best offset of a slot in a frame of the offset block.

    A track mostly takes an offset and then its mirror (44 - o), so that it returns to its home.
    Slots 0 to 14 lead their frames and cover every offset in frames 1 to 3, and slots 17 to 61
    cover every offset in frame 4 behind 17 or more matches."""
    if slot < 15:
        return (slot, 44 - slot, 15 + slot, 29 - slot)[frame - 1]
    if slot < 31:
        first = {15: 14, 16: 30}.get(slot, slot - 17)
        return (first, 44 - first, first)[frame - 2]
    if slot < 47:
        return (61 - slot, slot - 17)[frame - 3]
    return slot - 17


def dup_offsets(sc):
    """Every offset as the best match of a region whose history scan reads no entry, and of one
    whose scan does, so that a wrong mark on any offset retires a track."""
    settings = Settings(1024, 4, 4)
    expect(sc.model.active == settings, "dup: offset block starts at %r" % sc.model.active)

    # a stray word empties the table again
    sc.word(0x12345678)
    sc.idle(model.IDLE_CYCLES)

    places = {}
    shift = 0
    empty_scan = set()
    scanned = set()
    for k, displacement in enumerate(OFFSET_DISPLACEMENTS):
        shift += displacement
        first_slot = len(places)
        cands = [(row + shift, col) for row, col in OFFSET_GROUPS[k]] if k < len(OFFSET_GROUPS) else []
        targets = {}
        for slot, (row, col) in places.items():
            dy, dx = model.offset_step(planned_offset(slot, k))
            targets[slot] = (row + displacement + dy, col + dx)
        labels = dict(targets)
        labels.update((first_slot + j, cand) for j, cand in enumerate(cands))

        # own labels on the moved belt, then noise over both
        sc.belt(shift, OFFSET_SEED)
        for slot, (row, col) in labels.items():
            expect(0 <= row <= model.ROW_LIMIT and 0 <= col <= model.COL_LIMIT,
                   "dup: label of slot %d at (%d, %d) leaves the band" % (slot, row, col))
            sc.label(row, col, slot, OFFSET_SEED)
        sc.noise(2100 + k, 6)
        spots = sorted(labels.items())
        for j, (slot, (row, col)) in enumerate(spots):
            for other, (other_row, other_col) in spots[j + 1:]:
                expect(abs(row - other_row) >= 8 or abs(col - other_col) >= 8,
                       "dup: labels of slots %d and %d overlap" % (slot, other))

        # the planned offset is the only small SAD of each search
        for slot, (row, col) in places.items():
            template = sc.model.templates[slot]
            sads = {}
            for offset in range(model.OFFSETS):
                dy, dx = model.offset_step(offset)
                at_row, at_col = row + displacement + dy, col + dx
                if 0 <= at_row <= model.ROW_LIMIT and 0 <= at_col <= model.COL_LIMIT:
                    sads[offset] = model.sad(template, sc.band, at_row, at_col)
            best = planned_offset(slot, k)
            runner_up = min(value for offset, value in sads.items() if offset != best)
            expect(sads[best] <= 256 and runner_up >= sads[best] + 1024,
                   "dup: slot %d has SAD %d at offset %d and %d elsewhere" % (slot, sads[best], best, runner_up))

        before = len(sc.model.records)
        info = sc.frame(displacement, cands)
        records = sc.model.records[before:]
        expect(info["tracked"] and all(taken for taken, _ in info["outcomes"])
               and [r.slot for r in records] == sorted(places),
               "dup: offset frame %d gave records of slots %s" % (k, [r.slot for r in records]))

        # a region after at most 14 matches finds the history empty, one after 17 or more reads it
        for index, record in enumerate(records):
            row, col = places[record.slot]
            offset = (record.row - row - record.displacement + 4) * 5 + record.col - col + 2
            expect(offset == planned_offset(record.slot, k) and (record.row, record.col) == targets[record.slot],
                   "dup: slot %d matched at offset %d in offset frame %d" % (record.slot, offset, k))
            if index <= 14:
                empty_scan.add(offset)
            elif index >= 17:
                scanned.add(offset)

        table = sc.model.tables[sc.model.parity]
        places = {slot: (table[slot].row, table[slot].col) for slot in sc.model.live}
        expect(sorted(places) == list(range(first_slot + len(cands)))
               and all(places[first_slot + j] == cand for j, cand in enumerate(cands)),
               "dup: offset frame %d left slots %s" % (k, sorted(places)))
    expect(empty_scan == set(range(model.OFFSETS)) and scanned == set(range(model.OFFSETS)),
           "dup: offsets missed behind an empty scan %s and a read one %s"
           % (sorted(set(range(model.OFFSETS)) - empty_scan), sorted(set(range(model.OFFSETS)) - scanned)))


def framing(seed):
    sc = Scenario("framing", seed)
    start(sc, Settings(1024, 4, 4))
    cands = grid((10, 30), (20, 80, 140, 200))
    shift = 0

    def good(displacement, move, candidates=(), **options):
        nonlocal shift
        shift += move
        belt_scene(sc, shift, 17, 700 + sc.now() % 9973)
        return sc.frame(displacement, [(r + shift, c) for r, c in candidates], **options)

    def read():
        sc.ring_at_edge(sc.now() + 20)
        sc.read_status()
        ring_done(sc)

    expect(good(0, 0, cands)["tracked"], "framing F0")
    expect(good(1, 1)["tracked"], "framing F1")

    # truncated frame, its displacement carried into the next
    sc.frame(6, words=2000, gap_after=model.IDLE_CYCLES)
    expect(good(2, 8)["tracked"], "framing after truncation")
    expect(sc.model.counts.truncated == 1, "framing: truncation count")

    # a gap of 255 cycles inside a frame is allowed, and one-cycle gaps split the word pairs of the tracked rows
    gaps = {at: 1 for at in range(18 * 64 + 1, 50 * 64, 2)}
    gaps[1500] = model.IDLE_CYCLES - 1
    expect(good(1, 1, gaps=gaps)["tracked"], "framing: gap of 255")
    read()

    # malformed count word, then a good frame after 256 idle cycles
    sc.frame(2, count_tag=0x5B, count=0, gap_after=model.IDLE_CYCLES)
    expect(good(3, 5)["tracked"], "framing after a malformed count")
    expect(len([r for r in sc.model.records if r.frame == sc.model.frame_number - 1]) == 8, "framing: pending")

    # over-count, its candidate words discarded in hunt
    sc.frame(1, count=17, candidate_words=[(3 << 16) | 3] * 17, gap_after=model.IDLE_CYCLES)
    info = good(1, 2, cands)
    expect(info["tracked"] and info["regions"] == 0, "framing: over-count must retire the tracks")
    expect(good(1, 1)["tracked"], "framing F6")
    read()

    # early frame while tracking, cut short
    expect(good(1, 1, gap_after=0)["tracked"], "framing F7")
    last = sc.model.last_frame
    sc.idle_until(last["t_trailer"] + 30)
    sc.frame(0, words=150, gap_after=0)
    sc.idle_until(max(sc.now() + model.IDLE_CYCLES + 1, last["busy_end"] + model.IDLE_CYCLES + 40))
    sc.sync()
    expect(sc.model.counts.early == 1, "framing: early count")
    info = good(1, 1, cands)
    expect(info["tracked"] and info["regions"] == 0, "framing: early frame must retire the tracks")
    expect(good(1, 1, [(r + 20, c + 8) for r, c in cands], gap_after=0)["tracked"], "framing F8")

    # one early word, and 256 idle cycles over by the end of tracking: the next header is taken at once
    last = sc.model.last_frame
    sc.idle_until(last["t_trailer"] + 8)
    sc.word(model.HEADER_TAG << 24 | 1)
    sc.idle_until(last["busy_end"])
    info = good(1, 1, cands + [(r + 20, c + 8) for r, c in cands])
    expect(info["tracked"] and info["header"] == last["busy_end"] and info["regions"] == 0,
           "framing: header at the end of tracking after an early word")
    expect(good(1, 1, gap_after=0)["tracked"], "framing F9")

    # two early frames in one tracking time, 256 idle cycles apart, count twice
    last = sc.model.last_frame
    sc.idle_until(last["t_trailer"] + 5)
    sc.word(model.HEADER_TAG << 24)
    sc.idle(model.IDLE_CYCLES)
    sc.word(model.HEADER_TAG << 24)
    sc.idle_until(max(sc.now() + model.IDLE_CYCLES + 1, last["busy_end"]))
    sc.sync()
    expect(sc.model.counts.early == 4, "framing: two early frames in one tracking time")
    info = good(1, 1, cands + [(r + 20, c + 8) for r, c in cands])
    expect(info["tracked"] and info["regions"] == 0, "framing: early frames must retire the tracks")
    expect(good(1, 1, gap_after=0)["tracked"], "framing F10")

    # 255 idle cycles between early words keep them in one early frame
    last = sc.model.last_frame
    sc.idle_until(last["t_trailer"] + 5)
    sc.word(model.HEADER_TAG << 24)
    sc.idle(model.IDLE_CYCLES - 1)
    sc.word(model.HEADER_TAG << 24)
    sc.idle_until(max(sc.now() + model.IDLE_CYCLES + 1, last["busy_end"]))
    sc.sync()
    expect(sc.model.counts.early == 5, "framing: one early frame with a 255-cycle gap")
    info = good(1, 1, cands)
    expect(info["tracked"] and info["regions"] == 0, "framing: early frame must retire the tracks")
    expect(good(1, 1)["tracked"], "framing F11")

    # a stray word in armed, and a header refused in hunt
    sc.word(0x12345678)
    sc.idle(100)
    sc.frame(1, words=300, gap_after=model.IDLE_CYCLES)
    info = good(1, 1, cands)
    expect(info["tracked"] and info["regions"] == 0, "framing: refused header must retire the tracks")
    expect(good(1, 1)["tracked"], "framing F10")

    # the sum of displacements out of range
    sc.frame(100, words=1000, gap_after=model.IDLE_CYCLES)
    info = good(50, 1, cands[:4])
    expect(info["tracked"] and info["regions"] == 0, "framing: displacement out of range")
    expect(good(1, 1)["tracked"], "framing F12")
    counts = sc.model.counts
    expect((counts.truncated, counts.malformed, counts.early) == (2, 3, 5), "framing counts %r" % counts)
    read()

    # the ready edge exactly: a header there is taken, one edge before it is refused as early
    def next_at_ready(lead=0):
        last = sc.model.last_frame
        sc.idle_until(last["ready_end"] - lead)
        return last["ready_end"]

    def edge_rows(count):
        # rows past the band's last template row once the next frame's move is added
        return [(57 + j % 4 - shift - 1, 8 * j + 3) for j in range(count)]

    expect(good(1, 1, cands, gap_after=0)["tracked"], "framing F13")
    ready = next_at_ready()
    info = good(1, 1, edge_rows(16), gap_after=0)
    expect(info["tracked"] and info["header"] == ready and info["regions"] > 0, "framing: header at the ready edge")
    ready = next_at_ready()
    mixed = [(12, 24), (13, 26), (40, 96), (40, 101), (58, 50), (20, 160), (20, 161), (44, 232)]
    info = good(1, 1, mixed, gap_after=0)
    expect(info["tracked"] and info["header"] == ready, "framing: header at the ready edge after candidates")
    expect(sum(1 for taken, _ in info["outcomes"] if not taken) >= 2, "framing: rejected candidates")
    ready = next_at_ready()
    info = good(1, 1, gap_after=0)
    expect(info["tracked"] and info["header"] == ready and info["regions"] > 0, "framing: header at the ready edge")
    next_at_ready(1)
    sc.word(model.HEADER_TAG << 24 | 1)
    sc.idle(model.IDLE_CYCLES + 10)
    sc.sync()
    expect(sc.model.counts.early == 6, "framing: header one edge before the ready edge")
    info = good(1, 1, cands, gap_after=0)
    expect(info["tracked"] and info["regions"] == 0, "framing: early header must retire the tracks")
    ready = next_at_ready()
    info = good(1, 1, edge_rows(6), gap_after=0)
    expect(info["tracked"] and info["header"] == ready and info["regions"] > 0, "framing: header at the ready edge")
    next_at_ready(1)
    sc.word(model.HEADER_TAG << 24 | 1)
    sc.idle(model.IDLE_CYCLES + 10)
    sc.sync()
    expect(sc.model.counts.early == 7, "framing: header one edge before the ready edge after rejected candidates")
    expect(good(1, 1, cands)["tracked"], "framing F14")
    read()
    framing_ready(sc, shift)
    framing_last_busy(sc, shift)
    sc.idle(20)
    return sc


TEN = grid((12, 36), (20, 70, 120, 170, 220))


def still(sc, shift, cands=(), **options):
    belt_scene(sc, shift, 17, 700 + sc.now() % 9973)
    return sc.frame(0, cands, **options)


def counts_since(sc, before):
    counts = sc.model.counts
    return tuple(getattr(counts, name) - getattr(before, name) for name in model.Counts.FIELDS)


def read_now(sc):
    sc.ring_at_edge(sc.now() + 20)
    sc.read_status()
    ring_done(sc)


def framing_ready(sc, shift):
    """Ready edges of frames with no live slot, at t_T + 35 without candidates."""
    # a stray word in armed leaves the tracks to be retired at the next header
    sc.word(0x12345678)
    sc.idle(model.IDLE_CYCLES)
    before = sc.model.snapshot()
    info = still(sc, shift, gap_after=0)
    expect(info["tracked"] and info["regions"] == 0 and info["ready_end"] == info["t_trailer"] + 35,
           "framing: ready edge of an empty frame %s" % info.get("ready_end"))
    sc.idle_until(info["ready_end"] - 1)
    sc.word(model.HEADER_TAG << 24 | 3)
    sc.idle(model.IDLE_CYCLES + 10)
    sc.sync()
    expect(counts_since(sc, before) == (1, 0, 1, 1, 0), "framing: header at t_T + 34 after an empty frame %r"
           % (counts_since(sc, before),))

    info = still(sc, shift, gap_after=0)
    expect(info["tracked"] and info["regions"] == 0 and info["ready_end"] == info["t_trailer"] + 35,
           "framing: ready edge of the second empty frame")
    sc.idle_until(info["ready_end"])
    info = still(sc, shift, TEN, gap_after=0)
    expect(info["tracked"] and info["regions"] == 0 and info["header"] == sc.frames[-2]["ready_end"],
           "framing: header at t_T + 35 after an empty frame")
    expect(all(taken for taken, _ in info["outcomes"]), "framing: ten candidates taken")
    sc.idle_until(info["ready_end"] - 1)
    sc.word(model.HEADER_TAG << 24 | 1)
    sc.idle(model.IDLE_CYCLES + 10)
    sc.sync()
    expect(counts_since(sc, before) == (3, 0, 1, 2, 0), "framing: header one edge before the ready edge of a frame "
           "with candidates and no live slot %r" % (counts_since(sc, before),))
    read_now(sc)


def framing_last_busy(sc, shift):
    """Words in the last cycles of a long tracking time."""
    def tracked_ten():
        info = still(sc, shift, TEN)
        expect(info["tracked"] and info["regions"] == 0 and len(sc.model.live) == 10, "framing: ten tracks")
        info = still(sc, shift, gap_after=0)
        expect(info["tracked"] and info["regions"] == 10 and info["ready_end"] - info["t_trailer"] >= 259,
               "framing: tracking time of ten slots")
        return info["ready_end"]

    def ends(before, counts, what):
        sc.sync()
        expect(counts_since(sc, before) == counts and sc.model.state == model.Core.HUNT,
               "framing: %s gave %r" % (what, counts_since(sc, before)))

    # more than 256 idle cycles, then a word at t_R - 1 and one at t_R
    ready = tracked_ten()
    before = sc.model.snapshot()
    sc.idle_until(ready - 1)
    sc.word(0x12345678)
    sc.word(0x33333333)
    ends(before, (0, 0, 0, 1, 0), "words at t_R - 1 and t_R")
    sc.idle(model.IDLE_CYCLES + 10)
    read_now(sc)

    # exactly 256 idle cycles before the word at t_R - 1 start a second early frame; a whole frame
    # from a header at t_R is discarded
    ready = tracked_ten()
    before = sc.model.snapshot()
    sc.idle_until(ready - 258)
    sc.word(0x12345678)
    sc.idle(model.IDLE_CYCLES)
    sc.word(0x12345678)
    info = still(sc, shift, TEN[:2], gap_after=0)
    expect(not info["tracked"] and info["header"] == ready, "framing: frame from t_R after an early word")
    ends(before, (0, 0, 0, 2, 0), "a frame from t_R after 256 idle cycles and a word at t_R - 1")
    sc.idle(model.IDLE_CYCLES + 10)
    read_now(sc)

    # 255 idle cycles before the word at t_R - 1, and an early word at t_R - 2: a header at t_R is discarded
    for lead, gap in ((257, model.IDLE_CYCLES - 1), (2, 1)):
        ready = tracked_ten()
        before = sc.model.snapshot()
        sc.idle_until(ready - lead)
        sc.word(0x12345678)
        sc.idle(gap)
        if lead > 2:
            sc.word(0x12345678)
        expect(sc.now() == ready, "framing: header not at t_R")
        sc.word(model.HEADER_TAG << 24 | 1)
        ends(before, (0, 0, 0, 1, 0), "a header at t_R after an early word at t_R - %d" % lead)
        sc.idle(model.IDLE_CYCLES + 10)
    info = still(sc, shift, TEN)
    expect(info["tracked"] and info["regions"] == 0, "framing: tracks after the last early word")
    read_now(sc)


# the candidate pairs show the distances: none dropped at (1, 1), two at (2, 2), three at the defaults
S_A = Settings(60, 1, 1)
S_B = Settings(60, 2, 2)
PAIRS = [(10, 20), (12, 21), (30, 90), (31, 92), (40, 60), (43, 63)]


def check_frame(sc, shift, seed, cands=PAIRS, displacement=0, **options):
    belt_scene(sc, shift, 18, seed, density=10)
    return sc.frame(displacement, cands, **options)


def resets(seed, core_offsets=tuple(range(13)) + tuple(range(14, 64, 7)), ring_offsets=tuple(range(12))):
    sc = Scenario("resets", seed)
    rng = random.Random(seed)
    start(sc, S_A)
    check_frame(sc, 0, 801)
    check_frame(sc, 0, 802)

    # core reset alone in the data phase; a word at the first edge after release is not seen
    belt_scene(sc, 0, 18, 803)
    sc.frame(0, words=2000, gap_after=0)
    release = sc.core_reset(3)
    sc.word(0x5A000000)
    sc.idle_until(release + 3 + model.IDLE_CYCLES)
    info = check_frame(sc, 0, 804)
    expect(info["tracked"] and info["header"] == release + 3 + model.IDLE_CYCLES, "resets: first header")

    # core reset with records in flight; a word at the first edge that acts restarts the idle count
    info = check_frame(sc, 0, 805, gap_after=0, cands=())
    sc.idle_until(info["t_trailer"] + model.TRACK_START + 3 * model.REGION_CYCLES + 5)
    release = sc.core_reset(3)
    sc.idle(2)
    sc.word(0x00000001)
    sc.idle_until(release + 3 + model.IDLE_CYCLES)
    sc.word(model.HEADER_TAG << 24)
    sc.idle(model.IDLE_CYCLES + 10)
    sc.sync()
    expect(sc.model.counts.accepted == 0 and sc.model.lost, "resets: header too early must be refused")
    check_frame(sc, 0, 806)

    # the idle count starts at the third edge after release, so 255 idle edges are one short
    release = sc.core_reset(3)
    sc.idle_until(release + 3 + model.IDLE_CYCLES - 1)
    sc.word(model.HEADER_TAG << 24)
    sc.idle(model.IDLE_CYCLES + 10)
    sc.sync()
    expect(sc.model.counts.accepted == 0, "resets: header after 255 idle edges must be refused")
    check_frame(sc, 0, 806)

    # a word at the second edge after release is not seen either
    release = sc.core_reset(3)
    sc.idle(1)
    sc.word(0x00000001)
    sc.idle_until(release + 3 + model.IDLE_CYCLES)
    info = check_frame(sc, 0, 806)
    expect(info["tracked"] and info["header"] == release + 3 + model.IDLE_CYCLES, "resets: word at the second edge")

    # ring reset alone in traffic: defaults reach the core, and a shift from the first edge after it
    belt_scene(sc, 0, 18, 807)
    header = sc.now()
    sc.ring_at_edge(header + 500)
    sc.ring_reset(3)
    sc.ring_shift(S_A.pack() << 2 | 0b10, bits=66, ignored=2)
    sc.frame(0, PAIRS[:2])
    sc.ring_at_edge(sc.now() + 50)
    sc.ring_update()
    ring_done(sc, 20)
    check_frame(sc, 0, 808, cands=())
    check_frame(sc, 0, 809, cands=())
    sc.ring_at_edge(sc.now() + 20)
    sc.read_status(S_A)
    ring_done(sc, 10)

    # core reset in each cycle of a transfer
    for j, offset in enumerate(core_offsets):
        sc.ring_at_edge(sc.now())
        settings = S_B if j % 2 == 0 else S_A
        sc.ring_shift(settings.pack())
        update = sc.ring_update()
        sc.idle_until(first_edge_after(update) + offset)
        release = sc.core_reset(3)
        sc.word(model.HEADER_TAG << 24)
        sc.idle_until(release + 3 + model.IDLE_CYCLES + j % 3)
        check_frame(sc, 0, 820 + j % 20)
        sc.ring_at_edge(sc.now() + 20)
        sc.read_status()
        ring_done(sc)

    # ring reset in each ring cycle of a transfer, with tracks to show the threshold
    check_frame(sc, 0, 840, cands=PAIRS)
    for j, offset in enumerate(ring_offsets):
        sc.ring_at_edge(sc.now())
        sc.ring_shift((S_B if j % 2 == 0 else S_A).pack())
        sc.ring_update()
        sc.ring_idle(offset)
        sc.ring_reset(3)
        sc.ring_shift(S_B.pack() << 2 | 0b11, bits=66, ignored=2)
        ring_done(sc)
        check_frame(sc, j + 1, 850 + j % 20, cands=(), displacement=1)
        sc.ring_at_edge(sc.now())
        sc.ring_shift(S_A.pack())
        sc.read_status()
        ring_done(sc)

    # both resets together from a random point of a frame
    info = check_frame(sc, 0, 870, gap_after=0, cands=PAIRS[:3])
    if rng.random() < 0.5:
        sc.idle_until(info["t_trailer"] + rng.randrange(1, info["busy_end"] - info["t_trailer"]))
    else:
        sc.idle_until(info["busy_end"] + 16)
        belt_scene(sc, 0, 18, 871)
        sc.frame(0, words=rng.randrange(100, 4000), gap_after=0)
    sc.ring_at_edge(sc.now() + 2)
    reset_time = sc.ring_time
    sc.ring_reset(3)
    sc.ring_idle(2)
    sc.write_settings(S_A)
    sc.idle_until(first_edge_after(reset_time) + rng.randrange(0, 6))
    sc.core_reset(3)
    ring_done(sc, model.IDLE_CYCLES)
    check_frame(sc, 0, 872)
    check_frame(sc, 0, 873, cands=())

    # ring clock stopped while the core is reset: the settings come again when it runs
    sc.ring_at_edge(sc.now())
    sc.ring_shift(S_B.pack())
    sc.ring_update()
    sc.ring_idle(30)
    stop = sc.ring_time
    sc.ring_stop(4000)
    sc.idle_until(first_edge_after(stop) + 100)
    sc.core_reset(3)
    sc.idle_until(first_edge_after(sc.ring_time) + model.IDLE_CYCLES)
    check_frame(sc, 0, 880)
    check_frame(sc, 0, 881, cands=())
    sc.ring_at_edge(sc.now() + 20)
    sc.read_status()
    ring_done(sc, 20)

    # each reset alone at exactly its minimum length, from a random point of ingest or tracking
    for k in range(4):
        info = check_frame(sc, 0, 890 + k, cands=PAIRS[k % 2::2], gap_after=0)
        if k % 2 == 0:
            sc.idle_until(info["t_trailer"] + rng.randrange(1, info["ready_end"] - info["t_trailer"]))
        else:
            sc.idle_until(info["ready_end"] + 16)
            belt_scene(sc, 0, 18, 894 + k)
            sc.frame(3, words=rng.randrange(1, 4096), gap_after=0)
        release = sc.core_reset(3)
        sc.idle_until(release + 3 + model.IDLE_CYCLES)
        info = check_frame(sc, 0, 895 + k)
        expect(info["tracked"] and info["header"] == release + 3 + model.IDLE_CYCLES and info["regions"] == 0
               and info["number"] == 0, "resets: core reset of minimum length at a random point")
        sc.ring_at_edge(sc.now() + 20)
        sc.read_status()
        ring_done(sc)

        belt_scene(sc, 0, 18, 900 + k)
        header = sc.now()
        sc.ring_at_edge(header + rng.randrange(20, 4200))
        sc.ring_reset(3)
        sc.ring_shift(S_A.pack() << 2 | 0b10, bits=66, ignored=2, check=True)
        sc.frame(0, PAIRS[:2])
        ring_done(sc, 20)
        check_frame(sc, 1, 905 + k, cands=(), displacement=1)
        sc.ring_at_edge(sc.now() + 20)
        sc.read_status()
        ring_done(sc)
        sc.ring_at_edge(sc.now())
        sc.write_settings(S_A)
        ring_done(sc, 20)
    moved = [r for r in sc.model.records if r.displacement == 1]
    expect(len(moved) >= 40, "resets: %d records carry a displacement" % len(moved))
    return sc


def ring(seed):
    sc = Scenario("ring", seed)
    start(sc, Settings(800, 4, 4))
    cands = grid((12, 40), (10, 70, 130, 190, 240)) + [(26, 100), (50, 160)]
    shift = 0

    def scene(k, move):
        nonlocal shift
        shift += move
        belt_scene(sc, shift, 19, 900 + k, density=10)

    scene(0, 0)
    sc.frame(0, cands)

    # an update during a frame is adopted at the next header
    scene(1, 1)
    header = sc.now()
    sc.ring_at_edge(header + 100)
    sc.read_status()
    sc.write_settings(Settings(45, 4, 4))
    sc.frame(1)
    expect(sc.model.active == Settings(800, 4, 4), "ring: settings adopted inside a frame")

    # a shift with update high is only a shift
    scene(2, 1)
    header = sc.now()
    sc.ring_at_edge(header + 100)
    sc.ring_shift(Settings(2000, 4, 4).pack(), bits=63)
    sc.ring_shift_update((Settings(2000, 4, 4).pack() >> 63) & 1)
    sc.frame(1)
    expect(sc.model.active == Settings(45, 4, 4), "ring: second frame settings")
    scene(3, 1)
    sc.frame(1)
    expect(sc.model.active == Settings(45, 4, 4), "ring: shift with update loaded the settings")

    # a core reset fetches the ring's settings register, which the shift with update must have left alone
    release = sc.core_reset(3)
    sc.idle_until(release + 3 + model.IDLE_CYCLES)
    scene(31, 0)
    sc.frame(0, [(20, 20), (26, 26), (20, 100), (24, 104), (44, 180), (50, 180)])
    expect(sc.model.active == Settings(45, 4, 4) and sc.model.counts.dropped == 1, "ring: settings after a core reset")

    # a second update while the first transfer is pending, between frames
    sc.ring_at_edge(sc.now())
    sc.write_settings(Settings(400, 4, 4))
    sc.ring_shift(0, bits=2)
    sc.ring_update()
    newest = Settings.unpack(sc.ring_settings)
    sc.ring_idle(20)
    ring_done(sc, 10)
    scene(4, 1)
    sc.frame(1, [(30, 20)])
    expect(sc.model.active == newest, "ring: newest settings %r" % newest)
    sc.ring_at_edge(sc.now() + 20)
    sc.read_status(Settings(800, 4, 4))
    ring_done(sc, 10)
    scene(5, 0)
    sc.frame(0)
    sc.ring_at_edge(sc.now() + 20)
    sc.read_status()
    ring_done(sc, 20)
    return sc


def random_run(seed):
    sc = Scenario("random", seed)
    rng = random.Random(seed)
    start(sc, Settings(rng.randrange(300, 1500), rng.randrange(2, 7), rng.randrange(2, 7)))
    shift = 0
    for k in range(7):
        move = rng.randrange(-3, 4)
        shift += move
        belt_scene(sc, shift, 20 + seed, 1000 + k, density=rng.randrange(4, 12))
        cands = [(rng.randrange(0, 60), rng.randrange(0, 252)) for _ in range(rng.randrange(0, 17))]
        if k == 3:
            sc.ring_at_edge(sc.now() + 200)
            sc.write_settings(Settings(rng.randrange(300, 1500), rng.randrange(1, 7), rng.randrange(1, 7)))
        if k == 4 and rng.random() < 0.7:
            sc.frame(rng.randrange(-4, 5), words=rng.randrange(10, 4000), gap_after=model.IDLE_CYCLES)
        sc.frame(move + rng.choice((-1, 0, 0, 1)), cands)
    sc.ring_at_edge(sc.now() + 20)
    sc.read_status()
    ring_done(sc, 20)
    return sc


RUNS = {
    "full_load": full_load,
    "quarter_load": quarter_load,
    "idle": idle,
    "mbist": mbist,
    "mbist_fault": mbist_fault,
    "edges": edges,
    "lost": lost,
    "dup": dup,
    "framing": framing,
    "resets": resets,
    "ring": ring,
    "random": random_run,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=os.path.join(HERE, "cases"))
    parser.add_argument("--package", help="trk_pkg.sv whose LANES the cases are made for (default rtl/trk_pkg.sv)")
    args = parser.parse_args()
    if args.package:
        set_lanes(model.read_lanes(args.package))
    for name in args.runs:
        sc = RUNS[name](args.seed)
        sc.finish()
        summary = sc.write(os.path.join(args.out, name), GENERATOR)
        print("%-13s %6d edges %5d records %2d frames %2d status reads  %s" % (
            name, summary["edges"], summary["records"], summary["frames"], summary["status_reads"],
            " ".join("%s=%d" % item for item in sorted(sc.model.stats.items()))))


if __name__ == "__main__":
    main()
