import os
import random
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir))

from rpmodel import (build_entries, build_entries_stepping, pack_entry, pack_words, uniform_entries,
                     unpack_entry)
from rpmodel.rebalance import deal_to_lanes, spread_loads, unpack_words


def spans(entries):
    return [unpack_entry(entry) for entry in entries]


def dr9_counts():
    counts = [0] * 512
    for leaf in range(80):
        counts[leaf] = 20
    counts[80] = 28800
    for leaf in range(81, 161):
        counts[leaf] = 20
    return counts


class EntryFormatTest(unittest.TestCase):
    def test_fields(self):
        self.assertEqual(pack_entry(0, 1), 0)
        self.assertEqual(pack_entry(31, 1), 0x1F)
        self.assertEqual(pack_entry(0, 32), 0x3E0)
        self.assertEqual(pack_entry(1, 30), 0x3A1)
        self.assertEqual(unpack_entry(0x3A1), (1, 30))
        with self.assertRaises(ValueError):
            pack_entry(32, 1)
        with self.assertRaises(ValueError):
            pack_entry(0, 0)

    def test_word_packing(self):
        entries = [pack_entry(i % 32, 1) for i in range(512)]
        words = pack_words(entries)
        self.assertEqual(len(words), 128)
        self.assertEqual(words[0], 0x0003_0002_0001_0000)
        self.assertEqual(unpack_words(words), entries)


class CutTest(unittest.TestCase):
    def test_zero_total_gives_uniform_map(self):
        entries = build_entries([0] * 512)
        self.assertEqual(entries, uniform_entries())
        self.assertEqual(spans(entries)[17], (1, 1))
        self.assertEqual(spans(entries)[511], (31, 1))

    def test_equal_counts_give_uniform_map(self):
        self.assertEqual(build_entries([16] * 512), uniform_entries())
        self.assertEqual(build_entries([1] * 512), uniform_entries())

    def test_all_load_in_one_leaf(self):
        for leaf in (0, 300, 511):
            counts = [0] * 512
            counts[leaf] = 1000
            table = spans(build_entries(counts))
            self.assertEqual(table[leaf], (0, 32))
            self.assertTrue(all(entry == (0, 1) for entry in table[:leaf]))
            self.assertTrue(all(entry == (31, 1) for entry in table[leaf + 1:]))

    def test_single_tuple(self):
        counts = [0] * 512
        counts[200] = 1
        table = spans(build_entries(counts))
        self.assertEqual(table[200], (0, 1))
        self.assertEqual(table[201], (31, 1))

    def test_dr9_heavy_leaf(self):
        table = spans(build_entries(dr9_counts()))
        self.assertEqual(table[80], (1, 30))
        self.assertEqual(table[49], (0, 1))
        self.assertEqual(table[50], (1, 1))
        self.assertEqual(table[110], (30, 1))
        self.assertEqual(table[111], (31, 1))
        self.assertEqual(table[511], (31, 1))
        self.assertEqual(28800 // 30, 960)

    def test_dr9_loads(self):
        counts = dr9_counts()
        loads = spread_loads(build_entries(counts), deal_to_lanes(counts))
        self.assertEqual(loads, [1000, 1560] + [960] * 28 + [1560, 1000])

    def test_stepping_equals_division(self):
        rng = random.Random(6)
        cases = [dr9_counts(), [0] * 511 + [5], [1] + [0] * 511]
        for _ in range(150):
            counts = [0] * 512
            for leaf in rng.sample(range(512), rng.randint(1, 512)):
                counts[leaf] = rng.choice([rng.randint(1, 50), rng.randint(1, 1 << 35)])
            cases.append(counts)
        for counts in cases:
            self.assertEqual(build_entries_stepping(counts), build_entries(counts))

    def test_heavy_leaves_never_share_a_base(self):
        rng = random.Random(7)
        for _ in range(200):
            counts = [0] * 512
            for leaf in rng.sample(range(512), rng.randint(1, 60)):
                counts[leaf] = rng.randint(1, 10000)
            table = spans(build_entries(counts))
            heavy_bases = [base for base, span in table if span > 1]
            self.assertEqual(len(heavy_bases), len(set(heavy_bases)))
            for base, span in table:
                self.assertLessEqual(base + span, 32)
            bases = [base for base, _ in table]
            self.assertEqual(bases, sorted(bases))

    def test_widths(self):
        counts = [8 * ((1 << 32) - 1)] * 512
        self.assertLess(counts[0], 1 << 35)
        self.assertLessEqual(sum(counts), 1 << 44)
        self.assertLess(32 * sum(counts), 1 << 49)
        self.assertEqual(build_entries(counts), uniform_entries())

    def test_dealing(self):
        lanes = deal_to_lanes([0, 1, 8, 9, 17])
        self.assertEqual([lane[4] for lane in lanes], [3, 2, 2, 2, 2, 2, 2, 2])
        self.assertEqual([lane[3] for lane in lanes], [2, 1, 1, 1, 1, 1, 1, 1])
        self.assertEqual([lane[1] for lane in lanes], [1, 0, 0, 0, 0, 0, 0, 0])


if __name__ == "__main__":
    unittest.main()
