import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir))

from rpmodel import Spray, pack_entry


class SprayTest(unittest.TestCase):
    def test_span_one_goes_to_base(self):
        spray = Spray()
        self.assertEqual([spray.partition(pack_entry(7, 1)) for _ in range(3)], [7, 7, 7])
        self.assertEqual(spray.offsets, [0] * 32)

    def test_round_robin_over_span(self):
        spray = Spray()
        entry = pack_entry(4, 3)
        self.assertEqual([spray.partition(entry) for _ in range(7)], [4, 5, 6, 4, 5, 6, 4])

    def test_full_span(self):
        spray = Spray()
        entry = pack_entry(0, 32)
        self.assertEqual([spray.partition(entry) for _ in range(33)], list(range(32)) + [0])

    def test_offsets_by_base(self):
        spray = Spray()
        first, second = pack_entry(2, 4), pack_entry(10, 2)
        order = [spray.partition(e) for e in (first, second, first, second, first)]
        self.assertEqual(order, [2, 10, 3, 11, 4])

    def test_clear_before_use(self):
        spray = Spray()
        entry = pack_entry(20, 12)
        for _ in range(9):
            spray.partition(entry)
        self.assertEqual(spray.offsets[20], 9)
        self.assertEqual(spray.partition(pack_entry(20, 2), clear=True), 20)
        self.assertEqual(spray.offsets[20], 1)


if __name__ == "__main__":
    unittest.main()
