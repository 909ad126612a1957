"""Stimulus streams for the top-level testbench and their expected results from the reference model."""

import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))

import pebble_trk_model as model  # noqa: E402
from pebble_trk_model import Settings, DEFAULT_SETTINGS  # noqa: E402


def set_lanes(lanes):
    """Size the model for another lane count than the one in rtl/trk_pkg.sv."""
    model.LANES = lanes
    model.PASSES = math.ceil(model.OFFSETS / lanes)
    model.REGION_CYCLES = 8 * model.PASSES


MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1
CLK_NS = 7.30
RING_NS = 50.0
RING_PHASE_NS = 11.3

# core stream operations
OP_WORD = 0x01
OP_IDLE = 0x02
OP_RESET = 0x03
OP_MBIST_CHECK = 0x04
OP_MARK = 0x05
OP_FILL = 0x10
OP_TEXTURE = 0x11
OP_NOISE = 0x12
OP_SEND = 0x14
OP_RECT = 0x15
OP_END = 0x7F

# ring stream operations
RING_CYCLES = 0x01
RING_SHIFT = 0x02
RING_UPDATE = 0x03
RING_SHIFT_UPDATE = 0x04
RING_RESET = 0x05
RING_STOP = 0x06
RING_END = 0x7F

MARKS = {"frame_start": 0, "frame_end": 1, "track_start": 2, "track_end": 3}

# bounds on the settings handshake, wide enough for any two-flop synchronizer design
REQUEST_RING_EDGES = 2
CAPTURE_CLK = 6
COPY_RING = 4
COMPLETE_RING = 12
WANTED_RING_EDGES = 4
UNCERTAIN_RING = 20


def texture(row, col, seed):
    x = ((row & 0xFFFF) << 16) | (col & 0xFFFF)
    x ^= (seed * 0x9E3779B1) & MASK32
    x = (x * 0x85EBCA6B) & MASK32
    x ^= x >> 13
    x = (x * 0xC2B2AE35) & MASK32
    x ^= x >> 16
    return x & 0xFF


def xorshift(x):
    x ^= (x << 13) & MASK32
    x ^= x >> 17
    x ^= (x << 5) & MASK32
    return x


def edge_time(edge):
    return (edge - 0.5) * CLK_NS


def first_edge_after(time_ns):
    """First core edge strictly after the given time."""
    edge = max(1, int(time_ns / CLK_NS - 1))
    while edge_time(edge) <= time_ns:
        edge += 1
    return edge


class Transfer:
    def __init__(self, start, value, kind):
        self.start = start
        self.value = value
        self.kind = kind
        self.capture_lo = None
        self.capture_hi = None
        self.copy_lo = None
        self.copy_hi = None
        self.complete = None
        self.settings_certain = True
        self.status_certain = True
        self.snapshot = None

    def key(self):
        return (round(self.start, 3), self.kind)

    def capture_edges(self):
        return first_edge_after(self.capture_lo) - 1, first_edge_after(self.capture_hi)


class Scenario:
    def __init__(self, name, seed=1):
        self.name = name
        self.seed = seed
        self.core_lines = []
        self.cycle = 0
        self.band = [0] * (model.BAND_ROWS * model.BAND_COLS)
        self.model = model.Core()
        self.model_edge = 0
        self.pending_edges = []
        self.core_resets = []
        self.marks = []
        self.frames = []
        self.measure_frames = set()

        self.ring_lines = []
        self.ring_time = RING_PHASE_NS
        self.ring_chain = 0
        self.ring_settings = DEFAULT_SETTINGS.pack()
        self.ring_updates = []
        self.ring_resets = []
        self.ring_stops = []
        self.ring_reads = []
        self.transfers = []
        self.applied = {}

    # core stream

    def now(self):
        """Edge at which the next core cycle is sampled."""
        return self.cycle + 1

    def _line(self, op, count=0, a=0, b=0, c=0):
        self.core_lines.append((op, count, a & MASK32, b & MASK32, c & MASK32))

    def word(self, data):
        edge = self.now()
        self._line(OP_WORD, 1, c=data)
        self.pending_edges.append((edge, "word", data & MASK32))
        self.cycle += 1
        return edge

    def idle(self, cycles):
        if cycles > 0:
            self._line(OP_IDLE, cycles)
            self.cycle += cycles

    def idle_until(self, edge):
        self.idle(edge - self.now())

    def core_reset(self, cycles=3, mbist=False):
        """rst_n low over the next edges; returns the last edge that sees it low."""
        first = self.now()
        self._line(OP_RESET, cycles, c=int(mbist))
        last = first + cycles - 1
        self.pending_edges.append((first, "reset", mbist))
        self.pending_edges.append((last, "release", None))
        self.core_resets.append((edge_time(first) - CLK_NS / 2, edge_time(last) + CLK_NS / 2))
        self.cycle += cycles
        return last

    def mbist_check(self, cycles, done, fail):
        self._line(OP_MBIST_CHECK, cycles, b=int(done), c=int(fail))
        self.cycle += cycles

    def mark(self, name, edge=None):
        edge = self.now() if edge is None else edge
        self._line(OP_MARK, 0, a=edge, c=MARKS[name])
        self.marks.append((name, edge))

    # band buffer

    def fill(self, value):
        self._line(OP_FILL, c=value)
        self.band = [value & 0xFF] * len(self.band)

    def texture_rect(self, row, col, height, width, src_row, src_col, seed):
        seed &= 0xFFFFFF
        self._line(OP_TEXTURE, seed, (row & 0xFFFF) << 16 | (col & 0xFFFF),
                   height << 16 | width, (src_row & 0xFFFF) << 16 | (src_col & 0xFFFF))
        for k in range(height):
            r = row + k
            if not 0 <= r < model.BAND_ROWS:
                continue
            for i in range(width):
                c = col + i
                if 0 <= c < model.BAND_COLS:
                    self.band[r * model.BAND_COLS + c] = texture(src_row + k, src_col + i, seed)

    def belt(self, shift, seed, drift=0):
        """Whole band from the belt texture moved by shift rows and drift columns."""
        self.texture_rect(0, 0, model.BAND_ROWS, model.BAND_COLS, -shift, -drift, seed)

    def label(self, row, col, number, seed):
        """An 8x8 label with a texture of its own."""
        self.texture_rect(row, col, 8, 8, 2000 + number * 16, 3000, seed)

    def rect(self, row, col, height, width, value):
        self._line(OP_RECT, 0, (row & 0xFFFF) << 16 | (col & 0xFFFF), height << 16 | width, value)
        for k in range(height):
            r = row + k
            for i in range(width):
                c = col + i
                if 0 <= r < model.BAND_ROWS and 0 <= c < model.BAND_COLS:
                    self.band[r * model.BAND_COLS + c] = value & 0xFF

    def noise(self, seed, density):
        seed &= 0xFFFFFF
        assert seed != 0
        self._line(OP_NOISE, seed, c=density)
        x = seed
        band = self.band
        for i in range(len(band)):
            x = xorshift(x)
            if (x & 15) < density:
                band[i] = max(0, min(255, band[i] + (x >> 8) % 5 - 2))

    def band_word(self, index):
        base = index * 4
        b = self.band
        return b[base] | b[base + 1] << 8 | b[base + 2] << 16 | b[base + 3] << 24

    def send(self, first, count):
        if count <= 0:
            return
        self._line(OP_SEND, count, a=first)
        for w in range(first, first + count):
            self.pending_edges.append((self.now(), "word", self.band_word(w)))
            self.cycle += 1

    # frames

    def frame(self, displacement, candidates=(), gaps=None, count=None, count_tag=model.COUNT_TAG,
              header=None, words=model.DATA_WORDS, gap_after=None, margin=16, candidate_words=None,
              marks=False, measure=False):
        """Header, band words with idle gaps inside, count word and candidates, then the idle gap.

        Returns the model's view of the frame when it was tracked."""
        gaps = dict(gaps or {})
        header_edge = self.now()
        if marks:
            self.mark("frame_start")
        self.word(header if header is not None else model.HEADER_TAG << 24 | (displacement & 0xFF))
        position = 0
        for at in sorted(gaps):
            self.send(position, min(at, words) - position)
            position = min(at, words)
            self.idle(gaps[at])
        self.send(position, words - position)
        info = {"header": header_edge, "tracked": False}
        if words == model.DATA_WORDS:
            if count is None:
                count = len(candidates)
            trailer = self.word(count_tag << 24 | (count & 0xFF))
            if candidate_words is None:
                candidate_words = [(r & 0x3F) << 16 | (c & 0xFF) for r, c in candidates]
            for value in candidate_words:
                trailer = self.word(value)
            self.sync()
            last = getattr(self.model, "last_frame", None)
            if last and last["t_trailer"] == trailer:
                info.update(last)
                info["tracked"] = True
                self.frames.append(info)
                if measure:
                    self.measure_frames.add(trailer)
                if marks:
                    self.mark("track_start", trailer)
                    self.mark("track_end", last["busy_end"] - 1)
                if gap_after is None:
                    self.idle_until(last["busy_end"] + margin)
        if gap_after is not None:
            self.idle(gap_after)
        self.sync()
        return info

    # ring stream

    def _ring(self, op, count=0, mask=0, din=0, expect=0):
        self.ring_lines.append([op, count, mask, din, expect])

    def ring_at(self, time_ns):
        """Idle ring cycles until the next cycle starts at or after the given time."""
        if self.ring_time < time_ns:
            cycles = int((time_ns - self.ring_time) / RING_NS + 0.999999)
            self.ring_idle(cycles)

    def ring_at_edge(self, edge):
        self.ring_at(edge_time(edge))

    def ring_idle(self, cycles):
        if cycles > 0:
            self._ring(RING_CYCLES, cycles)
            self.ring_time += cycles * RING_NS

    def ring_shift(self, value, bits=64, ignored=0, check=False):
        """Shift bits in, lowest first; the first shifts are given while the ring is still in reset.

        With check, the 64 bits that leave on ring_out must equal the chain as it was."""
        mask = (1 << 64) - 1 if check else 0
        expect = self.ring_chain if check else 0
        for j in range(ignored, bits):
            self.ring_chain = (self.ring_chain >> 1) | (((value >> j) & 1) << 63)
        self._ring(RING_SHIFT, bits, mask=mask, din=value, expect=expect)
        self.ring_time += bits * RING_NS

    def ring_update(self):
        time = self.ring_time + RING_NS / 2
        self._ring(RING_UPDATE, 1)
        self.ring_time += RING_NS
        self.ring_settings = self.ring_chain & 0x3FFFFF
        self.ring_updates.append((time, self.ring_settings))
        self.ring_chain &= 0x3FFFFF
        return time

    def ring_shift_update(self, bit):
        self.ring_chain = (self.ring_chain >> 1) | ((bit & 1) << 63)
        self._ring(RING_SHIFT_UPDATE, 1, din=bit & 1)
        self.ring_time += RING_NS

    def ring_reset(self, cycles=3):
        start = self.ring_time
        self._ring(RING_RESET, cycles)
        self.ring_time += cycles * RING_NS
        self.ring_chain = 0
        self.ring_settings = DEFAULT_SETTINGS.pack()
        # the ring acts from the third edge after the release
        self.ring_resets.append((start, self.ring_time, self.ring_time + 2.5 * RING_NS))
        return self.ring_time

    def ring_stop(self, ns):
        ns = int(ns)
        self._ring(RING_STOP, ns)
        self.ring_stops.append((self.ring_time, self.ring_time + ns))
        self.ring_time += ns

    def write_settings(self, settings):
        self.ring_shift(settings.pack())
        return self.ring_update()

    def read_status(self, next_settings=None):
        """Two updates and a shift out; the read shows the counts of the first update's transfer."""
        if next_settings is None:
            next_settings = Settings.unpack(self.ring_settings)
        settings = self.ring_chain & 0x3FFFFF
        first = self.ring_update()
        self.ring_idle(COMPLETE_RING + 6)
        second = self.ring_update()
        index = len(self.ring_lines)
        self._ring(RING_SHIFT, 64, din=next_settings.pack())
        self.ring_time += 64 * RING_NS
        self.ring_reads.append({"line": index, "update": second, "settings": settings})
        self.ring_chain = next_settings.pack()
        return first, second

    # settings handshake

    def _stop_end(self, time_ns):
        for start, stop in self.ring_stops:
            if start <= time_ns < stop:
                return stop
        return None

    def _ring_edges_after(self, time_ns, edges):
        t = time_ns
        for _ in range(edges):
            t += RING_NS
            stop = self._stop_end(t)
            if stop is not None:
                t = stop + RING_NS
        return t

    def _settings_at(self, time_ns):
        value = DEFAULT_SETTINGS.pack()
        events = list(self.ring_updates) + [(start, DEFAULT_SETTINGS.pack()) for start, _, _ in self.ring_resets]
        for t, v in sorted(events):
            if t <= time_ns:
                value = v
        return value

    def schedule_transfers(self):
        triggers = [(t, "update") for t, _ in self.ring_updates]
        triggers += [(acting, "ring_reset") for _, _, acting in self.ring_resets]
        for start, release in self.core_resets:
            seen = release + 3 * CLK_NS
            seen = self._stop_end(seen) or seen
            triggers.append((self._ring_edges_after(seen, WANTED_RING_EDGES), "core_reset"))
        triggers.sort()
        transfers = []
        busy_until = float("-inf")
        i = 0
        while i < len(triggers):
            time_ns, kind = triggers[i]
            start = max(time_ns, busy_until)
            stop = self._stop_end(start)
            if stop is not None:
                start = stop
            i += 1
            while i < len(triggers) and triggers[i][0] <= start:
                i += 1
            transfer = Transfer(start, self._settings_at(start), kind)
            transfer.capture_lo = start
            transfer.capture_hi = self._ring_edges_after(start, REQUEST_RING_EDGES) + CAPTURE_CLK * CLK_NS
            transfer.copy_lo = start + RING_NS
            transfer.copy_hi = self._ring_edges_after(transfer.capture_hi, COPY_RING)
            transfer.complete = self._ring_edges_after(transfer.capture_hi, COMPLETE_RING)
            busy_until = transfer.complete
            transfers.append(transfer)

        # a reset that meets a transfer leaves its outcome open
        for transfer in transfers:
            for start, release in self.core_resets:
                if start <= transfer.capture_hi and release >= transfer.capture_lo:
                    transfer.settings_certain = False
                    transfer.status_certain = False
                elif start <= transfer.complete and release >= transfer.capture_lo:
                    transfer.status_certain = False
            for start, release, acting in self.ring_resets:
                if start <= transfer.capture_hi and transfer.start < acting:
                    transfer.settings_certain = False
                if start <= transfer.complete and transfer.start < acting:
                    transfer.status_certain = False
            for start, stop in self.ring_stops:
                if start <= transfer.complete and stop >= transfer.start:
                    raise model.AmbiguousStimulus("%s: ring clock stopped during a transfer" % self.name)
        self.transfers = transfers
        return transfers

    # model

    def sync(self):
        """Run the model up to the end of the core stream."""
        self.schedule_transfers()
        deliveries = {}
        for transfer in self.transfers:
            if transfer.settings_certain or transfer.status_certain:
                deliveries.setdefault(transfer.capture_edges()[1], []).append(transfer)
        events = {}
        for edge, kind, data in self.pending_edges:
            events.setdefault(edge, []).append((kind, data))
        self.pending_edges = []
        core = self.model
        for edge in range(self.model_edge + 1, self.now()):
            for transfer in deliveries.get(edge, []):
                if transfer.key() in self.applied:
                    continue
                if transfer.settings_certain:
                    core.take_settings(Settings.unpack(transfer.value))
                self.applied[transfer.key()] = core.snapshot()
            valid, data = False, 0
            for kind, value in events.get(edge, []):
                if kind == "reset":
                    core.reset(edge, mbist=value)
                elif kind == "release":
                    core.release(edge)
                else:
                    valid, data = True, value
            core.step(edge, valid, data)
        self.model_edge = self.now() - 1

    def check_windows(self):
        core = self.model
        headers = [e[0] for e in core.events if e[1] == "header"]
        certain = [t for t in self.transfers if t.settings_certain]
        for transfer in self.transfers:
            transfer.snapshot = self.applied.get(transfer.key())
            lo, hi = transfer.capture_edges()
            if not transfer.settings_certain:
                later = [t for t in certain if t.start > transfer.start]
                hi = later[0].capture_edges()[1] if later else hi + 1000000
            for header in headers:
                if lo <= header <= hi:
                    raise model.AmbiguousStimulus("%s: header at edge %d within a settings transfer (%d to %d)"
                                                  % (self.name, header, lo, hi))
            if transfer.status_certain and not core.quiet(lo, hi):
                transfer.status_certain = False

    def status_at(self, time_ns):
        """The ring's status register at a time, or None when the stimulus leaves it open."""
        changes = [(start, acting + RING_NS, 0) for start, _, acting in self.ring_resets]
        for transfer in self.transfers:
            if transfer.status_certain and transfer.snapshot is not None:
                changes.append((transfer.copy_lo, transfer.copy_hi, transfer.snapshot.status_bits()))
            else:
                changes.append((transfer.copy_lo, transfer.copy_hi + UNCERTAIN_RING * RING_NS, None))
        value = 0
        for lo, hi, bits in sorted(changes, key=lambda c: c[1]):
            if lo <= time_ns <= hi:
                return None
            if hi < time_ns:
                value = bits
        return value

    def finish(self):
        self.sync()
        self.check_windows()
        for read in self.ring_reads:
            status = self.status_at(read["update"])
            if status is None:
                raise model.AmbiguousStimulus("%s: status read at %.1f ns is open" % (self.name, read["update"]))
            line = self.ring_lines[read["line"]]
            line[2] = MASK64
            line[4] = status | read["settings"]
            read["expect"] = line[4]
        if self.ring_time > edge_time(self.now()):
            raise ValueError("%s: ring stream outlasts the core stream" % self.name)
        self._line(OP_END)
        self._ring(RING_END)

    def write(self, folder, generator):
        os.makedirs(folder, exist_ok=True)
        for name in os.listdir(folder):
            if name.endswith(".hex"):
                os.remove(os.path.join(folder, name))
        banner = "// generated by %s; do not edit\n" % generator
        # the first reset carries the lane count that the expected cycles assume
        assert self.core_lines[0][0] == OP_RESET
        op, count, a, b, c = self.core_lines[0]
        self.core_lines[0] = (op, count, model.LANES, b, c)
        with open(os.path.join(folder, "core.hex"), "w") as handle:
            handle.write(banner)
            for op, count, a, b, c in self.core_lines:
                handle.write("%02x%06x%08x%08x%08x\n" % (op, count, a, b, c))
        with open(os.path.join(folder, "ring.hex"), "w") as handle:
            handle.write(banner)
            for op, count, mask, din, expect in self.ring_lines:
                handle.write("%02x%06x%016x%016x%016x\n" % (op, count, mask, din, expect))
        with open(os.path.join(folder, "records.hex"), "w") as handle:
            handle.write(banner)
            for record in self.model.records:
                flags = 1 if record.trailer in self.measure_frames else 0
                handle.write("%08x%08x%08x%08x%016x\n" % (flags, record.start, record.last_read, record.edge,
                                                         record.word()))
            handle.write("%08x%08x%08x%08x%016x\n" % (0x80000000, 0, 0, 0, 0))
        return {"core_lines": len(self.core_lines), "ring_lines": len(self.ring_lines),
                "records": len(self.model.records), "edges": self.now(),
                "status_reads": len(self.ring_reads), "frames": len(self.frames)}
