import unittest

import pebble_trk_model as m


def flat_band(value):
    return [value] * (m.BAND_ROWS * m.BAND_COLS)


def textured_band(seed=7):
    band = []
    x = seed
    for _ in range(m.BAND_ROWS * m.BAND_COLS):
        x = (x * 1103515245 + 12345) & 0x7FFFFFFF
        band.append((x >> 16) & 0xFF)
    return band


class Driver:
    """Feeds one core edge at a time, from edge 1, after a reset of three edges."""

    def __init__(self):
        self.core = m.Core()
        self.edge = 0
        self.core.reset(1)
        self.edge = 3
        self.core.release(1)

    def idle(self, cycles):
        for _ in range(cycles):
            self.edge += 1
            self.core.step(self.edge, False)

    def word(self, data):
        self.edge += 1
        self.core.step(self.edge, True, data)
        return self.edge

    def frame(self, displacement, band, candidates=(), gap_at=None, gap=0, count=None):
        self.word(0xA5 << 24 | (displacement & 0xFF))
        for w in range(m.DATA_WORDS):
            if w == gap_at:
                self.idle(gap)
            base = w * 4
            self.word(band[base] | band[base + 1] << 8 | band[base + 2] << 16 | band[base + 3] << 24)
        edge = self.word(0x5A << 24 | (len(candidates) if count is None else count))
        for row, col in candidates:
            edge = self.word(row << 16 | col)
        return edge


class Offsets(unittest.TestCase):
    def test_order(self):
        self.assertEqual(m.offset_step(0), (-4, -2))
        self.assertEqual(m.offset_step(22), (0, 0))
        self.assertEqual(m.offset_step(44), (4, 2))
        self.assertEqual(m.offset_step(7), (-3, 0))

    def test_sizes(self):
        self.assertEqual(m.PASSES, -(-45 // m.LANES))
        self.assertEqual(m.REGION_CYCLES, 8 * m.PASSES)


class Search(unittest.TestCase):
    def test_flat_window_stays(self):
        band = flat_band(90)
        self.assertEqual(m.search([90] * 64, band, 20, 100), (22, 0, (44 // m.LANES)))

    def test_tie_to_nearest_then_lowest(self):
        # one raised tile at the top-left of the centre block is seen by every block with dy <= 0 and dx <= 0,
        # which leaves (+1, 0) and (0, +1) at distance 1, and offset 23 is the lower
        band = flat_band(90)
        band[20 * m.BAND_COLS + 100] = 95
        offset, value, _ = m.search([90] * 64, band, 20, 100)
        self.assertEqual((offset, value), (23, 0))
        band = flat_band(90)
        band[27 * m.BAND_COLS + 107] = 95
        offset, value, _ = m.search([90] * 64, band, 20, 100)
        self.assertEqual((offset, value), (17, 0))

    def test_masks(self):
        band = flat_band(1)
        self.assertEqual(m.search([1] * 64, band, 60, 10)[2], 0)
        self.assertEqual(m.search([1] * 64, band, 60, 10)[0], 2)
        self.assertIsNone(m.search([1] * 64, band, 61, 10))
        self.assertIsNone(m.search([1] * 64, band, -5, 10))
        found = m.search([1] * 64, band, -4, 0)
        self.assertEqual(found[0], 42)
        self.assertEqual(found[2], 44 // m.LANES)
        found = m.search([1] * 64, band, 0, 248)
        self.assertEqual(found[0], 22)

    def test_sad_value(self):
        band = flat_band(10)
        template = [12] * 64
        self.assertEqual(m.search(template, band, 30, 30)[1], 128)


class Framing(unittest.TestCase):
    def test_header_needs_256_idle_after_reset(self):
        driver = Driver()
        driver.idle(255)
        driver.word(0xA5000000)
        self.assertEqual(driver.core.state, m.Core.HUNT)
        self.assertTrue(driver.core.lost)
        driver = Driver()
        driver.idle(256)
        driver.word(0xA5000000)
        self.assertEqual(driver.core.state, m.Core.DATA)

    def test_track_and_record_cycle(self):
        band = textured_band()
        driver = Driver()
        driver.idle(256)
        t0 = driver.frame(0, band, [(10, 20)])
        self.assertEqual(driver.core.live, {0})
        self.assertEqual(driver.core.busy_end, t0 + 40 + 12 + 1)
        self.assertEqual(driver.core.ready_end, t0 + 46)
        driver.idle(52)
        t1 = driver.frame(0, band)
        record = driver.core.records[-1]
        self.assertEqual((record.slot, record.row, record.col, record.sad), (0, 10, 20, 0))
        self.assertEqual((record.age, record.conf, record.frame), (1, 5, 1))
        self.assertEqual(record.edge, t1 + 24 + 8 * m.PASSES + 6)
        self.assertEqual(record.edge - record.last_read, 10)
        self.assertEqual(record.word() >> 58, 0)
        self.assertEqual((record.word() >> 24) & 0xFF, 1)

    def test_gap_of_255_keeps_and_256_truncates(self):
        band = textured_band()
        driver = Driver()
        driver.idle(256)
        driver.frame(0, band, gap_at=100, gap=255)
        self.assertEqual(driver.core.counts.accepted, 1)
        driver.idle(60)
        driver.word(0xA5000003)
        driver.idle(256)
        self.assertEqual(driver.core.counts.truncated, 1)
        self.assertEqual(driver.core.state, m.Core.ARMED)
        self.assertEqual(driver.core.pending_displacement, 3)

    def test_over_count_is_malformed(self):
        band = textured_band()
        driver = Driver()
        driver.idle(256)
        driver.frame(2, band, count=17)
        self.assertEqual(driver.core.counts.malformed, 1)
        self.assertEqual(driver.core.state, m.Core.HUNT)
        self.assertEqual(driver.core.pending_displacement, 2)
        self.assertFalse(driver.core.lost)
        driver.word(0)
        self.assertTrue(driver.core.lost)

    def test_early_counts_once(self):
        band = textured_band()
        driver = Driver()
        driver.idle(256)
        driver.frame(0, band, [(5, 5)])
        driver.word(0xA5000000)
        driver.word(0)
        self.assertEqual(driver.core.counts.early, 1)
        self.assertTrue(driver.core.lost)


class LifeCycle(unittest.TestCase):
    def test_duplicate_and_cover(self):
        band = flat_band(0)
        for k in range(8):
            for i in range(8):
                band[(10 + k) * m.BAND_COLS + 20 + i] = 50 + k * 8 + i
                band[(10 + k) * m.BAND_COLS + 25 + i] = 50 + k * 8 + i
        driver = Driver()
        driver.idle(256)
        driver.frame(0, band, [(10, 20), (10, 25)])
        self.assertEqual(driver.core.live, {0, 1})
        driver.idle(70)
        moved = flat_band(0)
        for k in range(8):
            for i in range(8):
                moved[(10 + k) * m.BAND_COLS + 20 + i] = 50 + k * 8 + i
                moved[(10 + k) * m.BAND_COLS + 23 + i] = 50 + k * 8 + i
        driver.frame(0, moved, [(12, 22), (40, 100), (41, 101), (57, 0)])
        records = [r for r in driver.core.records if r.frame == 1]
        self.assertEqual([r.slot for r in records], [0])
        self.assertEqual(driver.core.live, {0, 1})
        self.assertEqual(driver.core.counts.dropped, 3)

    def test_miss_keeps_predicted_position(self):
        band = textured_band(3)
        driver = Driver()
        driver.idle(256)
        driver.frame(0, band, [(30, 30)])
        other = textured_band(99)
        driver.idle(60)
        for frame in range(4):
            driver.frame(1, other)
            driver.idle(m.ready_cycles(1, 0) + 1)
            if frame < 3:
                self.assertEqual(driver.core.live, {0})
                entry = driver.core.tables[driver.core.parity][0]
                self.assertEqual((entry.row, entry.conf, entry.age), (31 + frame, 3 - frame, 1 + frame))
        self.assertEqual(driver.core.live, set())

    def test_lost_state_retires(self):
        band = textured_band()
        driver = Driver()
        driver.idle(256)
        driver.frame(0, band, [(30, 30)])
        driver.idle(60)
        driver.word(0x12000000)
        driver.idle(256)
        driver.frame(0, band)
        self.assertEqual([r for r in driver.core.records if r.frame == 1], [])
        self.assertEqual(driver.core.counts.malformed, 1)

    def test_record_displacement(self):
        band = textured_band()
        moved = [0] * (2 * m.BAND_COLS) + band[:-2 * m.BAND_COLS]
        driver = Driver()
        driver.idle(256)
        driver.frame(0, band, [(30, 30)])
        driver.idle(60)
        driver.word(0xA5000004)
        driver.idle(256)
        self.assertEqual(driver.core.pending_displacement, 4)
        driver.frame(-2, moved)
        record = driver.core.records[-1]
        self.assertEqual((record.row, record.col, record.sad, record.displacement), (32, 30, 0, 2))
        driver.idle(m.ready_cycles(1, 0) + 1)
        driver.frame(-1, band)
        record = driver.core.records[-1]
        self.assertEqual((record.row, record.sad, record.displacement), (30, 0, -1))
        self.assertEqual((record.word() >> 14) & 0xFF, 0xFF)
        self.assertEqual((record.word() >> 22) & 0x3, 0)
        self.assertEqual(record.word() & 0x3FFF, 0)

    def test_full_table_drops(self):
        band = textured_band()
        driver = Driver()
        driver.idle(256)
        for row in (0, 14, 28, 42):
            driver.frame(0, band, [(row, col) for col in range(0, 256, 16)])
            driver.idle(m.ready_cycles(len(driver.core.live), 16))
        self.assertEqual(len(driver.core.live), 64)
        self.assertEqual(driver.core.counts.dropped, 0)
        driver.frame(0, band, [(7, 8), (7, 9), (50, 8)])
        self.assertEqual(driver.core.counts.dropped, 3)
        self.assertEqual(len([r for r in driver.core.records if r.frame == 4]), 64)


class LastBusyEdge(unittest.TestCase):
    """Words in the last cycles of a tracking time that outlasts 256 idle cycles."""

    def ready(self):
        band = textured_band()
        driver = Driver()
        driver.idle(256)
        cands = [(row, col) for row in (12, 36) for col in (20, 70, 120, 170, 220)]
        driver.frame(0, band, cands)
        driver.idle(m.ready_cycles(0, 10) + 1)
        trailer = driver.frame(0, band)
        self.assertEqual(len(driver.core.live), 10)
        ready = driver.core.ready_end
        self.assertGreater(ready - trailer, 258)
        return driver, ready

    def test_words_at_ready_minus_one_and_ready(self):
        driver, ready = self.ready()
        driver.idle(ready - 2 - driver.edge)
        driver.word(0x12345678)
        self.assertEqual(driver.word(0x33333333), ready)
        self.assertEqual((driver.core.counts.early, driver.core.counts.malformed), (1, 0))
        self.assertEqual(driver.core.state, m.Core.HUNT)

    def test_header_at_ready_after_early_word_is_discarded(self):
        for lead, gap, early in ((1, 0, 1), (258, 256, 2), (257, 255, 1), (2, 1, 1)):
            driver, ready = self.ready()
            driver.idle(ready - lead - 1 - driver.edge)
            driver.word(0x12345678)
            driver.idle(gap)
            if lead > 2:
                driver.word(0x12345678)
            self.assertEqual(driver.word(0xA5000001), ready)
            self.assertEqual(driver.core.state, m.Core.HUNT, "early word at t_R - %d" % lead)
            self.assertEqual((driver.core.counts.early, driver.core.counts.malformed), (early, 0))
            driver.idle(255)
            self.assertEqual(driver.core.state, m.Core.HUNT)
            driver.idle(1)
            driver.word(0xA5000000)
            self.assertEqual(driver.core.state, m.Core.DATA)


class DuplicateHistory(unittest.TestCase):
    def test_match_meets_slot_confirmed_21_matches_before(self):
        driver = Driver()
        driver.idle(256)
        first = [(28, 120)] + [(row, col) for row in (4, 16, 28, 40, 52) for col in (10, 40, 70)]
        driver.frame(0, flat_band(100), first)
        self.assertEqual(driver.core.live, set(range(16)))
        driver.idle(m.ready_cycles(0, 16) + 1)
        driver.frame(0, flat_band(101), [(50, 20 + 40 * j) for j in range(6)])
        self.assertEqual(len(driver.core.records), 16)
        self.assertEqual(driver.core.live, set(range(22)))
        driver.idle(m.ready_cycles(16, 6) + 1)
        driver.core.take_settings(m.Settings(0, 4, 4))
        driver.frame(0, flat_band(100), [(28, 120)])
        self.assertEqual(len(driver.core.records), 16)
        self.assertEqual(driver.core.live, set(range(23)))
        driver.idle(m.ready_cycles(22, 1) + 1)
        driver.core.take_settings(m.Settings(1024, 4, 4))
        driver.frame(0, flat_band(100))
        records = [r for r in driver.core.records if r.frame == 3]
        self.assertEqual([r.slot for r in records], list(range(22)))
        self.assertEqual((records[0].row, records[0].col), (28, 120))
        self.assertEqual(driver.core.stats["retired_duplicate"], 1)
        self.assertEqual(driver.core.live, set(range(22)))


class Status(unittest.TestCase):
    def test_bits(self):
        counts = m.Counts()
        counts.accepted, counts.truncated, counts.malformed, counts.early, counts.dropped = 1, 2, 3, 4, 5
        self.assertEqual(counts.status_bits(), 0x0504030201000000)
        for _ in range(300):
            counts.bump("early")
        self.assertEqual(counts.early, 255)

    def test_settings_pack(self):
        self.assertEqual(m.Settings().pack(), 1024 | 4 << 14 | 4 << 18)
        self.assertEqual(m.Settings.unpack(m.Settings(77, 3, 9).pack()), m.Settings(77, 3, 9))

    def test_ready_edge_without_templates(self):
        # candidate phase from edge t + 31: load, check, done
        self.assertEqual(m.ready_edge(100, 0, [], []) - 100, 35)
        self.assertEqual(m.ready_edge(100, 0, [], [(False, 3)]) - 100, 37)
        self.assertEqual(m.ready_edge(100, 0, [], [(False, 3)] * 16) - 100, 35 + 2 * 16)
        self.assertEqual(m.ready_edge(100, 2, [], []) - 100, 35 + 2 * m.REGION_CYCLES)

    def test_ready_edge_with_templates(self):
        # one job: taken from the queue, then 8 or 9 reads
        self.assertEqual(m.ready_edge(100, 0, [], [(True, 16)]) - 100, 45)
        self.assertEqual(m.ready_edge(100, 0, [], [(True, 17)]) - 100, 46)
        # a record's refresh after the last region delays the end by its job
        record = 100 + 24 + m.REGION_CYCLES + 6
        self.assertEqual(m.ready_edge(100, 1, [(record, 21)], []), record + 11)
        self.assertEqual(m.ready_edge(100, 1, [(record, 24)], []), record + 10)
        # the engine paces accepted candidates once three jobs wait
        paced = m.ready_edge(100, 0, [], [(True, 17)] * 8) - 100
        self.assertEqual(paced, 31 + 5 + 8 * 10)
        self.assertEqual(m.ready_edge(100, 0, [], [(True, 17)] * 8 + [(False, 3)]) - 100, paced)
        # the ready edge never passes the bound
        for regions in (0, 1, 64):
            for count in (0, 16):
                outcomes = [(True, 17)] * count
                self.assertLessEqual(m.ready_edge(100, regions, [], outcomes) - 100,
                                     m.ready_cycles(regions, count) + 1)


if __name__ == "__main__":
    unittest.main()
