"""Reference model of the Pebble-TRK core: records, their cycles and the status counts."""

import math
import os
import re
from collections import deque

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

BAND_ROWS = 64
BAND_COLS = 256
DATA_WORDS = 4096
SLOTS = 64
MAX_CANDIDATES = 16
OFFSETS = 45
IDLE_CYCLES = 256
HEADER_TAG = 0xA5
COUNT_TAG = 0x5A
CONF_NEW = 4
ROW_LIMIT = 56
COL_LIMIT = 248

TRACK_START = 24
RECORD_AFTER_PASS = 6
LATE_READ_LEAD = 3


def read_lanes(path=None):
    path = path or os.path.join(ROOT, "rtl", "trk_pkg.sv")
    with open(path) as handle:
        match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", handle.read())
    if not match:
        raise ValueError("LANES not found in " + path)
    return int(match.group(1))


LANES = read_lanes()
PASSES = math.ceil(OFFSETS / LANES)
REGION_CYCLES = 8 * PASSES


def offset_step(offset):
    return offset // 5 - 4, offset % 5 - 2


def ready_cycles(regions, candidates):
    return 40 + regions * REGION_CYCLES + 12 * candidates


CANDIDATE_START = 7
JOB_QUEUE = 3


def template_steps(col):
    return 8 if col % 8 == 0 else 9


def ready_edge(t_trailer, regions, refresh, outcomes):
    """First edge at which a header is accepted after a tracked frame.

    refresh holds (record edge, column) of the frame's records, outcomes holds
    (accepted, column) of its candidates in trailer order. Edges hold the state after them."""
    first = t_trailer + TRACK_START + regions * REGION_CYCLES + CANDIDATE_START
    jobs_at = {edge - 1: col for edge, col in refresh}
    queue = deque()
    queued = None
    engine_left = 0
    step = "start"
    index = 0
    done = False
    edge = min([first] + [e - 1 for e, _ in refresh])
    while True:
        # engine and queue over the edge that follows
        engine_next = engine_left
        popped = None
        if engine_left > 0:
            engine_next = engine_left - 1
        elif queue:
            popped = queue[0]
        job = jobs_at.get(edge, queued)
        ready_for_job = len(queue) + (job is not None) < JOB_QUEUE

        # candidate sequence over the edge that follows
        queued = None
        step_next = step
        index_next = index
        done_next = done
        if edge >= first:
            if step == "start" and edge == first:
                step_next = "load"
            elif step == "load":
                step_next = "check"
            elif step == "check":
                if index == len(outcomes):
                    step_next = "end"
                    done_next = True
                elif not outcomes[index][0]:
                    step_next = "load"
                    index_next = index + 1
                elif ready_for_job:
                    step_next = "hold"
                    queued = outcomes[index][1]
                    index_next = index + 1
            elif step == "hold":
                step_next = "load"
            if done and engine_left == 0 and not queue:
                return edge + 1

        if popped is not None:
            queue.popleft()
            engine_next = template_steps(popped)
        if job is not None:
            queue.append(job)
        engine_left = engine_next
        step, index, done = step_next, index_next, done_next
        edge += 1


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


class Settings:
    def __init__(self, sad_threshold=1024, dist_row=4, dist_col=4):
        self.sad_threshold = sad_threshold
        self.dist_row = dist_row
        self.dist_col = dist_col

    @classmethod
    def unpack(cls, bits):
        return cls(bits & 0x3FFF, (bits >> 14) & 0xF, (bits >> 18) & 0xF)

    def pack(self):
        return (self.sad_threshold & 0x3FFF) | (self.dist_row & 0xF) << 14 | (self.dist_col & 0xF) << 18

    def __eq__(self, other):
        return isinstance(other, Settings) and self.pack() == other.pack()

    def __repr__(self):
        return "Settings(%d, %d, %d)" % (self.sad_threshold, self.dist_row, self.dist_col)


DEFAULT_SETTINGS = Settings()


class Counts:
    FIELDS = ("accepted", "truncated", "malformed", "early", "dropped")

    def __init__(self):
        for name in self.FIELDS:
            setattr(self, name, 0)

    def bump(self, name, amount=1):
        setattr(self, name, min(255, getattr(self, name) + amount))

    def copy(self):
        other = Counts()
        for name in self.FIELDS:
            setattr(other, name, getattr(self, name))
        return other

    def status_bits(self):
        """Ring bits [63:22] placed at their ring positions."""
        return (self.accepted << 24 | self.truncated << 32 | self.malformed << 40
                | self.early << 48 | self.dropped << 56)

    def __eq__(self, other):
        return all(getattr(self, n) == getattr(other, n) for n in self.FIELDS)

    def __repr__(self):
        return "Counts(" + ", ".join("%s=%d" % (n, getattr(self, n)) for n in self.FIELDS) + ")"


class Record:
    def __init__(self, slot, row, col, age, conf, frame, displacement, sad, edge, last_read, start, passes,
                 trailer):
        self.slot = slot
        self.row = row
        self.col = col
        self.age = age
        self.conf = conf
        self.frame = frame
        self.displacement = displacement
        self.sad = sad
        self.edge = edge
        self.last_read = last_read
        self.start = start
        self.passes = passes
        self.trailer = trailer

    def word(self):
        return (self.slot << 58 | self.row << 52 | self.col << 44 | self.age << 36
                | self.conf << 32 | (self.frame & 0xFF) << 24 | (self.displacement & 0xFF) << 14
                | self.sad)

    def __repr__(self):
        return ("Record(slot=%d row=%d col=%d age=%d conf=%d frame=%d displacement=%d sad=%d edge=%d)"
                % (self.slot, self.row, self.col, self.age, self.conf, self.frame, self.displacement, self.sad,
                   self.edge))


class Entry:
    def __init__(self, row, col, age, conf):
        self.row = row
        self.col = col
        self.age = age
        self.conf = conf


class AmbiguousStimulus(Exception):
    """The stimulus depends on a cycle that the specification leaves open."""


def block(band, row, col):
    return [band[(row + k) * BAND_COLS + col + i] for k in range(8) for i in range(8)]


def sad(template, band, row, col):
    total = 0
    index = 0
    for k in range(8):
        base = (row + k) * BAND_COLS + col
        for i in range(8):
            total += abs(template[index] - band[base + i])
            index += 1
    return total


def search(template, band, pred_row, pred_col):
    """Best valid offset as (offset, sad, last pass) or None when no offset is valid."""
    best = None
    last_pass = -1
    for offset in range(OFFSETS):
        dy, dx = offset_step(offset)
        row = pred_row + dy
        col = pred_col + dx
        if not (0 <= row <= ROW_LIMIT and 0 <= col <= COL_LIMIT):
            continue
        last_pass = max(last_pass, offset // LANES)
        value = sad(template, band, row, col)
        key = (value, abs(dy) + abs(dx), offset)
        if best is None or key < best:
            best = key
    if best is None:
        return None
    return best[2], best[0], last_pass


class Frame:
    """Words of one frame as the parser collects them."""

    def __init__(self, displacement):
        self.displacement = displacement
        self.band = [0] * (BAND_ROWS * BAND_COLS)
        self.words = 0
        self.count = 0
        self.candidates = []


class Core:
    HUNT, ARMED, DATA, COUNT, CANDIDATES, BUSY = range(6)

    def __init__(self):
        self.records = []
        self.events = []
        self.stats = {}
        self.edge = 0
        self.templates = [[0] * 64 for _ in range(SLOTS)]
        self.tables = [[None] * SLOTS, [None] * SLOTS]
        self.mbist = False
        self.reset(0)

    # core reset

    def reset(self, edge, mbist=False):
        """rst_n low from the edge given; records registered at or after it are lost."""
        self.records = [r for r in self.records if r.edge < edge]
        self.live = set()
        self.parity = 0
        self.state = self.HUNT
        self.idle = 0
        self.pending_displacement = 0
        self.lost = False
        self.counts = Counts()
        self.frame_number = 0
        self.active = Settings()
        self.pending = Settings()
        self.frame = None
        self.busy_end = None
        self.ready_end = None
        self.early_seen = False
        self.mbist = mbist
        self.acting_from = None

    def release(self, edge):
        """rst_n rises after this edge, so the core acts from the third edge after."""
        self.acting_from = edge + 3

    def take_settings(self, settings):
        self.pending = settings

    def snapshot(self):
        return self.counts.copy()

    def _pend(self, displacement):
        # the pending sum is 16 bits wide, and its overflow loses the displacement
        total = self.pending_displacement + displacement
        if not -32768 <= total <= 32767:
            self.lost = True
            total = ((total + 32768) & 0xFFFF) - 32768
        self.pending_displacement = total

    def _note(self, name):
        self.stats[name] = self.stats.get(name, 0) + 1

    def _count(self, name, edge):
        self.counts.bump(name)
        self.events.append((edge, name))

    # one clk edge

    def step(self, edge, valid, data=0):
        self.edge = edge
        if self.acting_from is None or edge < self.acting_from or self.mbist:
            return
        if self.state == self.BUSY:
            if edge >= self.ready_end:
                self.state = self.HUNT if self.early_seen else self.ARMED
        # idle cycles count through Busy, so a long enough wait arms the parser when tracking ends
        if self.state == self.HUNT and self.idle >= IDLE_CYCLES:
            self.state = self.ARMED
        if not valid:
            self.idle = min(self.idle + 1, 4 * IDLE_CYCLES)
            if self.state in (self.DATA, self.COUNT, self.CANDIDATES) and self.idle == IDLE_CYCLES:
                self._count("truncated", edge)
                self._pend(self.frame.displacement)
                self.frame = None
                self.state = self.ARMED
            return
        idle_before = self.idle
        self.idle = 0
        if self.state == self.HUNT:
            self.lost = True
        elif self.state == self.BUSY:
            # 256 idle cycles end a frame, so a word after them starts another early frame
            self.lost = True
            if not self.early_seen or idle_before >= IDLE_CYCLES:
                self._count("early", edge)
            self.early_seen = True
        elif self.state == self.ARMED:
            if data >> 24 == HEADER_TAG:
                self.frame = Frame(signed8(data))
                self.active = self.pending
                self.state = self.DATA
                self.events.append((edge, "header"))
            else:
                self._count("malformed", edge)
                self.lost = True
                self.state = self.HUNT
        elif self.state == self.DATA:
            frame = self.frame
            base = frame.words * 4
            for b in range(4):
                frame.band[base + b] = (data >> (8 * b)) & 0xFF
            frame.words += 1
            if frame.words == DATA_WORDS:
                self.state = self.COUNT
        elif self.state == self.COUNT:
            count = data & 0xFF
            if data >> 24 != COUNT_TAG or count > MAX_CANDIDATES:
                self._count("malformed", edge)
                self._pend(self.frame.displacement)
                self.frame = None
                self.state = self.HUNT
            else:
                self.frame.count = count
                if count == 0:
                    self._track(edge)
                else:
                    self.state = self.CANDIDATES
        elif self.state == self.CANDIDATES:
            self.frame.candidates.append(((data >> 16) & 0x3F, data & 0xFF))
            if len(self.frame.candidates) == self.frame.count:
                self._track(edge)

    # tracking of an accepted frame

    def _track(self, t_trailer):
        frame = self.frame
        self.frame = None
        settings = self.active
        effective = frame.displacement + self.pending_displacement
        self.pending_displacement = 0
        if self.lost or not -128 <= effective <= 127:
            if self.live:
                self._note("retired_unknown_displacement")
            self.live = set()
        self.lost = False
        number = self.frame_number
        self.frame_number = (self.frame_number + 1) & 0xFF
        self.counts.bump("accepted")

        read_table = self.tables[self.parity]
        write_table = self.tables[self.parity ^ 1]
        band = frame.band
        # every confirmed, non-duplicate match of the frame, in slot order
        kept = []
        covered = [False] * len(frame.candidates)
        live_next = set()
        regions = sorted(self.live)
        for index, slot in enumerate(regions):
            entry = read_table[slot]
            pred_row = entry.row + effective
            pred_col = entry.col
            start = t_trailer + TRACK_START + index * REGION_CYCLES
            found = search(self.templates[slot], band, pred_row, pred_col)
            if found is None:
                self._note("retired_no_valid_offset")
                continue
            if found[2] < PASSES - 1:
                self._note("short_search")
            offset, value, last_pass = found
            if value <= settings.sad_threshold:
                dy, dx = offset_step(offset)
                row = pred_row + dy
                col = pred_col + dx
                for j, (cand_row, cand_col) in enumerate(frame.candidates):
                    if abs(row - cand_row) <= settings.dist_row and abs(col - cand_col) <= settings.dist_col:
                        covered[j] = True
                duplicate = any(abs(row - r) <= settings.dist_row and abs(col - c) <= settings.dist_col
                                for r, c in kept)
                if duplicate:
                    self._note("retired_duplicate")
                    continue
                kept.append((row, col))
                age = min(entry.age + 1, 255)
                conf = min(entry.conf + 1, 15)
                write_table[slot] = Entry(row, col, age, conf)
                self.templates[slot] = block(band, row, col)
                live_next.add(slot)
                self.records.append(Record(
                    slot, row, col, age, conf, number, effective, value,
                    edge=start + 8 * (last_pass + 1) + RECORD_AFTER_PASS,
                    last_read=start + 8 * last_pass + 7 - LATE_READ_LEAD,
                    start=start, passes=last_pass + 1, trailer=t_trailer))
            elif entry.conf > 1:
                self._note("missed")
                write_table[slot] = Entry(pred_row, pred_col, min(entry.age + 1, 255), entry.conf - 1)
                live_next.add(slot)
            else:
                self._note("retired_missed")

        accepted = []
        outcomes = []
        for j, (row, col) in enumerate(frame.candidates):
            free = [s for s in range(SLOTS) if s not in live_next]
            if row > ROW_LIMIT or col > COL_LIMIT:
                drop = "dropped_edge"
            elif covered[j]:
                drop = "dropped_covered"
            elif any(abs(row - r) <= settings.dist_row and abs(col - c) <= settings.dist_col for r, c in accepted):
                drop = "dropped_near"
            elif not free:
                drop = "dropped_full"
            else:
                drop = None
            outcomes.append((drop is None, col))
            if drop:
                self._note(drop)
                self.counts.bump("dropped")
                continue
            slot = free[0]
            accepted.append((row, col))
            write_table[slot] = Entry(row, col, 0, CONF_NEW)
            self.templates[slot] = block(band, row, col)
            live_next.add(slot)

        self.live = live_next
        self.parity ^= 1
        self.state = self.BUSY
        self.early_seen = False
        # the pipeline keeps in_valid low for the ready time, so the next header comes one edge later
        self.busy_end = t_trailer + ready_cycles(len(regions), len(frame.candidates)) + 1
        refresh = [(r.edge, r.col) for r in self.records if r.trailer == t_trailer]
        self.ready_end = ready_edge(t_trailer, len(regions), refresh, outcomes)
        self.events.append((t_trailer, "accepted", self.busy_end))
        self.last_frame = {"t_trailer": t_trailer, "regions": len(regions),
                           "candidates": len(frame.candidates), "busy_end": self.busy_end,
                           "ready_end": self.ready_end, "outcomes": outcomes, "refresh": refresh,
                           "number": number}

    def quiet(self, first, last):
        """True when no count changes and no header is accepted between the two edges."""
        for event in self.events:
            edge = event[0]
            if event[1] == "accepted":
                if edge <= last and event[2] >= first:
                    return False
            elif first <= edge <= last + 8:
                return False
        return True
