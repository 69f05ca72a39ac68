import os
import random
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir))

from rpmodel import in_order_tree, search, uniform_splitters
from rpmodel.search import heap_index, search_sorted

MASK64 = (1 << 64) - 1


class SearchTest(unittest.TestCase):
    def test_heap_index(self):
        self.assertEqual(heap_index(0, 0), 0)
        self.assertEqual(heap_index(1, 1), 2)
        self.assertEqual(heap_index(5, 0), 31)
        self.assertEqual(heap_index(8, 255), 510)

    def test_uniform_splitters(self):
        splitters = uniform_splitters()
        self.assertEqual(splitters[0], 1 << 63)
        self.assertEqual(splitters[1], 1 << 62)
        self.assertEqual(splitters[2], 3 << 62)
        self.assertEqual(splitters[255], 1 << 55)
        self.assertEqual(splitters[510], 511 << 55)

    def test_uniform_leaf_is_top_nine_bits(self):
        splitters = uniform_splitters()
        rng = random.Random(4)
        keys = [rng.getrandbits(64) for _ in range(3000)] + [0, MASK64]
        for leaf in range(512):
            keys += [leaf << 55, (leaf << 55) | ((1 << 55) - 1)]
        for key in keys:
            self.assertEqual(search(key, splitters), key >> 55)

    def test_equal_key_goes_right(self):
        splitters = uniform_splitters()
        self.assertEqual(search(1 << 55, splitters), 1)
        self.assertEqual(search((1 << 55) - 1, splitters), 0)

    def test_programmed_tree_matches_rank(self):
        rng = random.Random(5)
        values = set()
        while len(values) < 511:
            values.add(rng.randint(1, MASK64))
        values = sorted(values)
        splitters = in_order_tree(values)
        keys = values + [v - 1 for v in values] + [rng.getrandbits(64) for _ in range(2000)] + [0, MASK64]
        for key in keys:
            self.assertEqual(search(key, splitters), search_sorted(key, values))

    def test_duplicate_splitters(self):
        values = sorted([7] * 300 + list(range(100, 311)))
        splitters = in_order_tree(values)
        for key in (0, 6, 7, 8, 99, 100, 200, 310, 311, MASK64):
            self.assertEqual(search(key, splitters), search_sorted(key, values))

    def test_unsorted_values_refused(self):
        with self.assertRaises(ValueError):
            in_order_tree(list(range(511, 0, -1)))


if __name__ == "__main__":
    unittest.main()
