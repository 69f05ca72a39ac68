import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir))

from rpmodel import LeafCounters, Partitioner, run_streams


def key_of(leaf, low=0):
    return (leaf << 55) | low


class CounterTest(unittest.TestCase):
    def test_repeating_patterns_count_exactly(self):
        # DR-1: periods 1 to 4, to one and to several leaves, in every lane at once
        patterns = [[7], [7, 7], [7, 100], [7, 100, 300], [7, 7, 100], [7, 100, 7, 300],
                    [7, 100, 300, 511], [300, 300, 300, 7]]
        for pattern in patterns:
            with self.subTest(pattern=pattern):
                length = 1000
                streams = [[key_of(pattern[t % len(pattern)], t) for t in range(length + lane)]
                           for lane in range(8)]
                model, _ = run_streams(streams, [("epoch", [len(s) for s in streams])])
                expected = [0] * 512
                for stream in streams:
                    for key in stream:
                        expected[key >> 55] += 1
                self.assertEqual(model.last_counts, expected)

    def test_marker_between_back_to_back_tuples(self):
        # DR-2: the new bank starts at zero, whatever the distance to the marker
        for gap in range(4):
            for offset in range(4):
                with self.subTest(gap=gap, offset=offset):
                    pattern = [9] + [200] * gap
                    stream = [key_of(pattern[t % len(pattern)]) for t in range(40)]
                    cut = 4 * len(pattern) + offset
                    streams = [stream] + [[] for _ in range(7)]
                    model, _ = run_streams(streams, [("epoch", [cut] + [0] * 7)])
                    before = [key >> 55 for key in stream[:cut]]
                    after = [key >> 55 for key in stream[cut:]]
                    self.assertEqual(model.last_counts[9], before.count(9))
                    self.assertEqual(model.last_counts[200], before.count(200))
                    counters = model.lanes[0].counters
                    self.assertEqual(counters.read(1, 9), after.count(9))
                    self.assertEqual(counters.read(1, 200), after.count(200))

    def test_closed_bank_is_cleared_by_rebalance(self):
        model = Partitioner()
        for _ in range(5):
            model.send(3, key_of(40))
        model.epoch_marker()
        self.assertEqual(model.last_counts[40], 5)
        self.assertEqual(model.lanes[3].counters.read(0, 40), 0)
        model.swap_marker()
        model.send(3, key_of(40))
        model.epoch_marker()
        self.assertEqual(model.last_counts[40], 1)

    def test_saturation(self):
        # DR-14: a 32-bit leaf counter stops at all ones
        counters = LeafCounters()
        counters.preset(0, 5, (1 << 32) - 2)
        for _ in range(3):
            counters.count(0, 5)
        self.assertEqual(counters.read(0, 5), (1 << 32) - 1)
        self.assertEqual(counters.read(1, 5), 0)

    def test_merge_of_saturated_lanes(self):
        model = Partitioner()
        for lane in model.lanes:
            lane.counters.preset(0, 511, (1 << 32) - 1)
        model.send(0, key_of(511))
        model.epoch_marker()
        self.assertEqual(model.last_counts[511], 8 * ((1 << 32) - 1))
        self.assertEqual(model.last_total, 8 * ((1 << 32) - 1))

    def test_read_word_halves(self):
        counters = LeafCounters()
        counters.preset(1, 300, 0x1234)
        counters.preset(1, 301, 0xABCD)
        self.assertEqual(counters.read_word(1, 150), (0xABCD << 32) | 0x1234)


if __name__ == "__main__":
    unittest.main()
