# =============================================================================
# test_twc_model.py    Self-test of the reference model
# =============================================================================

import unittest

import numpy as np

from twc_image import Print, Recipe, hash32
from twc_model import (COST_MAX, CUMULATIVE_MAX, PIXELS, bins, compare, lattice_update,
                       simulate, summary_words, traceback_start, LaneResult)
from twc_traffic import Traffic

DRIFT = [0, 0, 0, 1, 1, 1, 2, 2, 1, 1, 0, 0, -1, -1, -2, -2, -1, 0, 0, 0, 0, 0, 0, 0]


def steady(window=7, count=24, spacing=625, **options):
    traffic = Traffic(window)
    traffic.reset("both", 0)
    traffic.steady(500, count, spacing, drift=lambda n: DRIFT[n % len(DRIFT)], **options)
    return traffic


class Arithmetic(unittest.TestCase):
    def test_hash_values(self):
        self.assertEqual(int(hash32(0, 0, 0)), 0)
        self.assertEqual(int(hash32(1, 2, 3)), 0x0521A58F)
        self.assertEqual(int(hash32(-1, 4095, 0x5A5B)), 0x73D532D7)

    def test_image_clamps(self):
        image = Print(base=250, column_mask=0, row_mask=0, edges=[(10, -300)])
        pixels = Recipe(0, defects=[(0, 2, 20)]).pixels(image)
        self.assertEqual(list(pixels[:3]), [255, 255, 250])
        self.assertEqual(int(pixels[10]), 0)

    def test_bins(self):
        pixels = np.arange(PIXELS) % 256
        result = bins(pixels.astype(np.uint8))
        self.assertEqual(result.shape, (4, 64))
        self.assertEqual(int(result[0, 0]), sum(range(16)))
        self.assertEqual(int(result[3, 63]), sum(range(240, 256)))

    def test_pointer_ties(self):
        _, pointers = lattice_update([0, 0, 0], [0, 0, 0], 0)
        self.assertEqual(pointers, [0, 1, 2])
        _, pointers = lattice_update([5, 9, 5], [0, 0, 0], 0)
        self.assertEqual(pointers[1], 0)
        _, pointers = lattice_update([9, 9 + 64, 9], [0, 0, 0], 1)
        self.assertEqual(pointers[1], 1)
        _, pointers = lattice_update([9, 9 + 64, 5], [0, 0, 0], 1)
        self.assertEqual(pointers[1], 2)
        _, pointers = lattice_update([100, 200, 0], [0, 0, 0], 1)
        self.assertEqual(pointers, [0, 2, 2])

    def test_lattice_normalises_and_saturates(self):
        updated, _ = lattice_update([0, 0, 0], [COST_MAX, 10, COST_MAX], 4)
        self.assertEqual(updated, [COST_MAX - 10, 0, COST_MAX - 10])
        updated, _ = lattice_update([CUMULATIVE_MAX] * 3, [COST_MAX, 0, COST_MAX], 0)
        self.assertEqual(updated, [COST_MAX, 0, COST_MAX])
        updated, _ = lattice_update([0, CUMULATIVE_MAX, CUMULATIVE_MAX], [0, 0, COST_MAX], 255)
        self.assertEqual(updated, [0, 64 * 255, CUMULATIVE_MAX])

    def test_traceback_start_ties(self):
        self.assertEqual(traceback_start([0, 5, 0, 5, 0]), 2)
        self.assertEqual(traceback_start([3, 0, 9, 0, 3]), 1)
        self.assertEqual(traceback_start([0, 1, 1, 1, 1, 1, 0]), 0)

    def test_window_at_seams_and_ends(self):
        rows = np.full((3, PIXELS), 100, dtype=np.uint8)
        rows[:, 1024:2048] = 200
        captured = rows[1].copy()
        captured[1024] = 100
        captured[1023] = 200
        result = compare(captured, rows, [0x20] * 4)
        self.assertEqual(int(result[1023]), 0)
        self.assertEqual(int(result[1024]), 0)
        rows[:, 0] = 50
        rows[:, 1] = 90
        captured[0] = 40
        captured[4095] = 160
        rows[:, 4095] = 100
        rows[:, 4094] = 120
        result = compare(captured, rows, [5, 0x20, 0x20, 30])
        self.assertEqual(int(result[0]), 0x80 | 10)
        self.assertEqual(int(result[4095]), 0x80 | 40)

    def test_magnitude_and_threshold(self):
        rows = np.full((3, PIXELS), 100, dtype=np.uint8)
        captured = rows[1].copy()
        captured[5] = 255
        captured[6] = 100 + 0x20
        captured[7] = 100 + 0x21
        captured[8] = 0
        result = compare(captured, rows, [0x20] * 4)
        self.assertEqual([int(value) for value in result[5:9]], [0xFF, 0x20, 0xA1, 0xE4])

    def test_summary_fields(self):
        lanes = [LaneResult(True, -4, 1023, 0), LaneResult(True, 3, 1, 0),
                 LaneResult(False, 0, 0, 0), LaneResult(True, -1, 1024, 0)]
        words = summary_words(0x12345, lanes)
        self.assertEqual(words, [0x2345F03C, 0x000103FF, 0x04000000, 0x0800001B])


class Timing(unittest.TestCase):
    def test_latency_and_first_eight(self):
        for window, latency in ((5, 5012), (7, 5012), (9, 4387)):
            outcome = simulate(steady(window).stimulus)
            self.assertEqual(len(outcome.lines), 24)
            for line in outcome.lines:
                self.assertEqual(line.dm_start - line.start, latency)
                self.assertEqual(line.summary_start - line.dm_start, 516)
                if line.number < 8:
                    self.assertFalse(any(lane.valid for lane in line.lanes))
                    self.assertEqual(line.words[3] & 0x1F, 0)

    def test_offsets_follow_drift(self):
        for window in (5, 7, 9):
            half = (window - 1) // 2
            outcome = simulate(steady(window).stimulus)
            for line in outcome.lines[8:]:
                expected = max(-half, min(half, DRIFT[line.number]))
                if line.lanes[0].valid:
                    self.assertEqual([lane.offset for lane in line.lanes], [expected] * 4)

    def test_missing_reference(self):
        traffic = steady()
        missing = [burst for burst in traffic.stimulus.reference if burst.start == 500 + 10 * 625 + 20]
        traffic.stimulus.reference.remove(missing[0])
        outcome = simulate(traffic.stimulus)
        invalid = {line.number for line in outcome.lines if not line.lanes[0].valid}
        scored = set(range(10, 17))
        self.assertTrue(scored <= invalid)
        for line in outcome.lines[8:]:
            if line.number not in invalid:
                row = line.number + line.lanes[0].offset
                self.assertNotIn(13, (row - 1, row, row + 1))

    def test_late_reference(self):
        traffic = steady()
        late = [burst for burst in traffic.stimulus.reference if burst.start == 500 + 10 * 625 + 20][0]
        late.start = 500 + 11 * 625 - 63 - 511
        outcome = simulate(traffic.stimulus)
        self.assertTrue(outcome.lines[10].lanes[0].valid)
        for number in range(11, 17):
            self.assertEqual(outcome.lines[number].lanes[0].reason, "not fully scored")
        traffic = steady()
        edge = [burst for burst in traffic.stimulus.reference if burst.start == 500 + 10 * 625 + 20][0]
        edge.start = 500 + 11 * 625 - 64 - 511
        outcome = simulate(traffic.stimulus)
        self.assertTrue(outcome.lines[11].lanes[0].valid)

    def test_run_end_and_slow_lines(self):
        outcome = simulate(steady(count=12).stimulus)
        self.assertEqual(len(outcome.lines), 12)
        slow = steady(count=14, spacing=5100)
        outcome = simulate(slow.stimulus)
        for line in outcome.lines[8:]:
            lane = line.lanes[0]
            offset = DRIFT[line.number]
            if offset >= 3 or (offset + 1 > 2 and lane.offset + 1 > 3):
                self.assertFalse(lane.valid)
            if lane.valid:
                self.assertLessEqual(lane.offset, 2)

    def test_stale_row_is_not_used(self):
        traffic = Traffic(7)
        traffic.reset("both", 0)
        drift = lambda n: 3 if n >= 20 else 0
        traffic.steady(500, 26, 625, drift=drift)
        outcome = simulate(traffic.stimulus)
        last = outcome.lines[-1]
        self.assertEqual(last.lanes[0].reason, "row 29 unwritten")

    def test_stale_row_at_window_five(self):
        # Lines 5,100 apart: the compare runs inside the line's own period, and a
        # reference line sent late there is not yet written at the prefetch point
        for delay, reason in ((20, ""), (4413, "row 17 unwritten")):
            traffic = Traffic(5)
            traffic.reset("both", 0)
            traffic.steady(500, 14, 625, drift=lambda n: 2 if n >= 10 else 0)
            start = 500 + 14 * 625 + 5100
            traffic.capture(start, 16)
            traffic.reference(start + delay, 17)
            outcome = simulate(traffic.stimulus)
            last = outcome.lines[-1]
            self.assertEqual(last.number, 14)
            self.assertEqual(last.lanes[0].reason, reason)
            if not reason:
                self.assertEqual(last.lanes[0].offset, 2)

    def test_missing_reference_at_window_five(self):
        traffic = steady(window=5)
        missing = [burst for burst in traffic.stimulus.reference if burst.start == 500 + 10 * 625 + 20]
        traffic.stimulus.reference.remove(missing[0])
        outcome = simulate(traffic.stimulus)
        reasons = [line.lanes[0].reason for line in outcome.lines]
        self.assertEqual(reasons[11:16], ["not fully scored"] * 5)
        self.assertNotEqual(reasons[10], "not fully scored")
        self.assertNotEqual(reasons[16], "not fully scored")

    def test_short_capture(self):
        traffic = steady()
        traffic.stimulus.capture[12].beats = 300
        outcome = simulate(traffic.stimulus)
        self.assertEqual(outcome.lines[12].lanes[0].reason, "short capture")
        self.assertTrue(outcome.lines[13].lanes[0].valid)

    def test_rejected_starts(self):
        traffic = steady(count=10)
        traffic.capture(500 + 9 * 625 + 600, 0, beats=25)
        traffic.capture(500 + 10 * 625, 13)
        outcome = simulate(traffic.stimulus)
        self.assertEqual(outcome.rejected[-1][1], 1)
        self.assertEqual(len(outcome.lines), 11)


class Settings(unittest.TestCase):
    def test_threshold_apply_line(self):
        traffic = steady(defects=lambda n: [(300, 1, 40)])
        commit = 500 + 10 * 625 - 200
        traffic.write(commit - 100, 0, "threshold", 0x30)
        traffic.commit(commit, commit + 30)
        outcome = simulate(traffic.stimulus)
        used = [line.lanes[0].threshold for line in outcome.lines]
        self.assertEqual(used.index(0x30), 3)

    def test_ambiguous_commit(self):
        traffic = steady()
        start = 500 + 12 * 625
        traffic.write(start - 300, 1, "threshold", 0x10)
        traffic.commit(start - 10, start + 5, tag=1)
        first = [line.lanes[1].threshold for line in simulate(traffic.stimulus).lines]
        second = [line.lanes[1].threshold for line in simulate(traffic.stimulus, {1: 1}).lines]
        self.assertEqual(first.index(0x10), 5)
        self.assertEqual(second.index(0x10), 6)

    def test_untagged_ambiguity_is_refused(self):
        traffic = steady()
        start = 500 + 12 * 625
        traffic.commit(start - 10, start + 5)
        with self.assertRaises(ValueError):
            simulate(traffic.stimulus)

    def test_penalty_apply_event(self):
        traffic = steady()
        start = 500 + 10 * 625
        traffic.write(start - 300, 2, "penalty", 200)
        traffic.commit(start - 200, start - 170)
        outcome = simulate(traffic.stimulus)
        offsets = [line.lanes[2].offset for line in outcome.lines]
        self.assertNotEqual(offsets[12:17], [-1, -1, -2, -2, -1])

    def test_ring_reset_cancels_commit(self):
        traffic = steady()
        start = 500 + 10 * 625
        traffic.write(start - 300, 0, "threshold", 0x40)
        traffic.commit(start - 200, start - 170)
        traffic.reset("ring", start - 100)
        outcome = simulate(traffic.stimulus)
        self.assertTrue(all(line.lanes[0].threshold == 0x20 for line in outcome.lines))

    def test_main_reset_keeps_settings(self):
        traffic = Traffic(7)
        traffic.reset("both", 0)
        traffic.write(100, 3, "threshold", 0x44)
        traffic.reset("main", 200)
        traffic.steady(1000, 12)
        outcome = simulate(traffic.stimulus)
        self.assertTrue(all(line.lanes[3].threshold == 0x44 for line in outcome.lines))
        traffic.reset("both", 20000)
        traffic.steady(21000, 10)
        outcome = simulate(traffic.stimulus)
        self.assertEqual(outcome.lines[-1].lanes[3].threshold, 0x20)
        self.assertEqual(outcome.lines[-1].number, 9)


if __name__ == "__main__":
    unittest.main()
