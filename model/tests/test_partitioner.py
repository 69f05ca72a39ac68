import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir))

from rpmodel import PartitionStats, Partitioner, build_entries, run_streams, unpack_entry
from rpmodel.rebalance import deal_to_lanes, spread_loads
from rpmodel.stats import STAT_MAX

HEAVY = 100
IDLE_LANE = 5


def key_of(leaf, low=0):
    return (leaf << 55) | low


def dealt_keys(counts, lanes):
    """Tuple t of every leaf goes to lanes[t % len(lanes)]."""
    streams = {lane: [] for lane in lanes}
    for leaf, count in enumerate(counts):
        for t in range(count):
            streams[lanes[t % len(lanes)]].append(key_of(leaf, t))
    return streams


def drive(model, counts, lanes=range(8)):
    lanes = list(lanes)
    sent = []
    for lane, keys in dealt_keys(counts, lanes).items():
        sent += [model.send(lane, key) for key in keys]
    return sent


def table_a():
    # leaf 100 at base 20 with span 12
    counts = [20] * 100 + [1200] + [0] * 411
    return counts


def table_b(heavy=150):
    # leaf 100 at base 20 with span 2
    return [20] * 100 + [heavy] + [21] * 50 + [0] * 361


OTHERS = [lane for lane in range(8) if lane != IDLE_LANE]


class IdleLaneTest(unittest.TestCase):
    def setUp(self):
        self.model = Partitioner()
        drive(self.model, table_a(), OTHERS)
        self.model.epoch_marker()
        self.model.swap_marker()
        self.assertEqual(unpack_entry(self.model.active_entries()[HEAVY]), (20, 12))

        first = [self.model.send(IDLE_LANE, key_of(HEAVY)) for _ in range(9)]
        self.assertEqual([t.partition for t in first], list(range(20, 29)))
        self.assertEqual(self.model.lanes[IDLE_LANE].spray.offsets[20], 9)

        # the lane's own nine tuples are part of this epoch's count
        drive(self.model, table_b(150 - 9), OTHERS)
        self.model.epoch_marker()
        self.model.swap_marker()
        self.assertEqual(unpack_entry(self.model.active_entries()[HEAVY]), (20, 2))

    def test_idle_across_swaps(self):
        # DR-6: idle across two and three swaps, then the heavy leaf
        for extra_swaps in (1, 2):
            with self.subTest(swaps=1 + extra_swaps):
                self.setUp()
                for _ in range(extra_swaps):
                    drive(self.model, table_b(), OTHERS)
                    self.model.epoch_marker()
                    self.model.swap_marker()
                self.assertEqual(unpack_entry(self.model.active_entries()[HEAVY]), (20, 2))

                stale = self.model.lanes[IDLE_LANE].spray.offsets[20]
                self.assertEqual(stale, 9)
                # without the clear the tuple would go to 29, outside base 20 span 2
                self.assertEqual(20 + stale, 29)

                sent = [self.model.send(IDLE_LANE, key_of(HEAVY)) for _ in range(4)]
                self.assertEqual([t.partition for t in sent], [20, 21, 20, 21])
                self.assertEqual([t.clear for t in sent], [True, False, False, False])

    def test_tuple_just_before_a_swap(self):
        # Idle lane, then one tuple accepted after the epoch marker and before the swap
        drive(self.model, table_b(), OTHERS)
        self.model.epoch_marker()
        stale = self.model.lanes[IDLE_LANE].spray.offsets[20]
        before = self.model.send(IDLE_LANE, key_of(HEAVY))
        self.model.swap_marker()
        after = self.model.send(IDLE_LANE, key_of(HEAVY))

        self.assertTrue(before.clear)
        self.assertEqual(before.table_select, after.table_select ^ 1)
        self.assertEqual(before.partition, 20)
        # a clear that compares selects at the spray stage would miss it and send it to 29
        self.assertEqual(20 + stale, 29)
        self.assertTrue(after.clear)
        self.assertEqual(after.partition, unpack_entry(self.model.active_entries()[HEAVY])[0])


class CutPointTest(unittest.TestCase):
    def test_tuple_just_before_a_swap_as_cut_points(self):
        segments = [table_a(), table_b(141), table_b(), [0] * 512]
        streams = [[] for _ in range(8)]
        boundaries = []
        for counts in segments:
            for lane, keys in dealt_keys(counts, OTHERS).items():
                streams[lane] += keys
            boundaries.append([len(stream) for stream in streams])
        idle = [key_of(HEAVY)] * 11
        streams[IDLE_LANE] = idle

        def cuts(segment, idle_cut):
            row = list(boundaries[segment])
            row[IDLE_LANE] = idle_cut
            return row

        markers = [("epoch", cuts(0, 0)), ("swap", cuts(0, 0)),
                   ("epoch", cuts(1, 9)), ("swap", cuts(1, 9)),
                   ("epoch", cuts(2, 9)), ("swap", cuts(2, 10))]
        model, results = run_streams(streams, markers)
        lane = results[IDLE_LANE]
        self.assertEqual([t.partition for t in lane[:9]], list(range(20, 29)))
        self.assertTrue(lane[9].clear)
        self.assertEqual(lane[9].partition, 20)
        self.assertTrue(lane[10].clear)
        self.assertEqual(model.swap_count, 3)
        self.assertEqual(model.epoch_count, 3)

    def test_cut_order_is_checked(self):
        streams = [[key_of(1)] * 4 for _ in range(8)]
        with self.assertRaises(ValueError):
            run_streams(streams, [("epoch", [2] * 8), ("swap", [1] + [2] * 7)])
        with self.assertRaises(ValueError):
            run_streams(streams, [("epoch", [5] * 8)])
        with self.assertRaises(ValueError):
            run_streams(streams, [("other", [0] * 8)])

    def test_markers_alternate(self):
        model = Partitioner()
        with self.assertRaises(RuntimeError):
            model.swap_marker()
        model.epoch_marker()
        with self.assertRaises(RuntimeError):
            model.epoch_marker()


class HeavyLeafTest(unittest.TestCase):
    def test_dr9_statistics(self):
        counts = [20] * 80 + [28800] + [20] * 80 + [0] * 351
        model = Partitioner()
        drive(model, counts)
        uniform = [sum(counts[16 * p:16 * p + 16]) for p in range(32)]
        self.assertEqual(model.stats.current(), uniform)
        self.assertEqual(uniform[5], 29100)
        model.epoch_marker()
        self.assertEqual(model.last_total, 32000)
        model.swap_marker()
        self.assertEqual(unpack_entry(model.active_entries()[80]), (1, 30))

        drive(model, counts)
        model.epoch_marker()
        last = model.stats.last()
        self.assertEqual(last, [1000, 1560] + [960] * 28 + [1560, 1000])
        self.assertEqual(sum(last), 32000)
        self.assertAlmostEqual(last[1] / (32000 / 32), 1.56)
        self.assertEqual(model.stats.current(), [0] * 32)

    def test_loads_match_simulation(self):
        cases = {
            "heavy": [20] * 80 + [28800] + [20] * 80 + [0] * 351,
            "straddle": [0] * 50 + [32] * 100 + [0] * 362,
            "odd": [0] * 10 + [1001] + [3] * 200 + [77] + [0] * 300,
        }
        for name, counts in cases.items():
            with self.subTest(case=name):
                model = Partitioner()
                drive(model, counts)
                model.epoch_marker()
                model.swap_marker()
                drive(model, counts)
                model.epoch_marker()
                expected = spread_loads(build_entries(counts), deal_to_lanes(counts))
                self.assertEqual(model.stats.last(), expected)


class StatisticsTest(unittest.TestCase):
    def test_current_and_last(self):
        model = Partitioner()
        model.send(0, key_of(0))
        model.send(1, key_of(511))
        self.assertEqual(model.stats.current()[0], 1)
        self.assertEqual(model.stats.last(), [0] * 32)
        model.epoch_marker()
        model.send(2, key_of(16))
        self.assertEqual(model.stats.last()[31], 1)
        self.assertEqual(model.stats.current()[1], 1)
        model.swap_marker()
        model.epoch_marker()
        self.assertEqual(model.stats.last()[1], 1)
        self.assertEqual(model.stats.last()[31], 0)

    def test_saturation(self):
        # DR-14: 48-bit counts stop at all ones
        stats = PartitionStats()
        stats.preset(0, 3, STAT_MAX - 1)
        stats.count(0, 3)
        stats.count(0, 3)
        self.assertEqual(stats.current()[3], STAT_MAX)
        self.assertEqual(stats.read_low(3), 0xFFFFFFFF)
        self.assertEqual(stats.read_high(3), 0xFFFF)

    def test_read_across_a_carry(self):
        stats = PartitionStats()
        stats.preset(0, 7, 0xFFFFFFFF)
        low = stats.read_low(7)
        stats.count(0, 7)
        self.assertEqual((stats.read_high(7) << 32) | low, 0xFFFFFFFF)
        low = stats.read_low(7)
        self.assertEqual((stats.read_high(7) << 32) | low, 0x1_0000_0000)

    def test_last_and_current_latch_apart(self):
        stats = PartitionStats()
        stats.preset(1, 2, 5 << 32)
        stats.preset(0, 2, 9 << 32)
        stats.read_low(2, last=True)
        stats.read_low(2)
        self.assertEqual(stats.read_high(2, last=True), 5)
        self.assertEqual(stats.read_high(2), 9)


if __name__ == "__main__":
    unittest.main()
