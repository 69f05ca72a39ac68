import os
import sys
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, os.pardir))

import gen_cases
from rpmodel import KEY_FLOAT, Partitioner, build_entries, in_order_tree, normalize, search, uniform_splitters
from rpmodel.rebalance import deal_to_lanes, spread_loads, unpack_words


def read_words(name):
    with open(os.path.join(gen_cases.CASES, name)) as handle:
        return [int(line, 16) for line in handle]


class GeneratedCasesTest(unittest.TestCase):
    def test_files_are_up_to_date(self):
        for name, values in gen_cases.all_files().items():
            with self.subTest(file=name):
                with open(os.path.join(gen_cases.CASES, name)) as handle:
                    self.assertEqual(handle.read(), gen_cases.hex_lines(values))

    def test_line_format(self):
        for name in gen_cases.all_files():
            with open(os.path.join(gen_cases.CASES, name)) as handle:
                for line in handle:
                    self.assertRegex(line, r"^[0-9a-f]{16}\n$")

    def test_record_counts(self):
        sizes = {"norm_": 128, "split_tree": 511, "split_keys": 2048, "spray_": 2048}
        for name, values in gen_cases.all_files().items():
            if name.startswith("rebal_"):
                expected = {"counts": 512, "map": 128, "stats": 32}[name.rsplit("_", 1)[1][:-4]]
            else:
                expected = next(size for prefix, size in sizes.items() if name.startswith(prefix))
            self.assertEqual(len(values), expected, name)

    def test_norm_records_ascend(self):
        for key_type, name in enumerate(("unsigned", "signed", "float", "string")):
            words = read_words(f"norm_{name}.hex")
            normalized = words[1::2]
            self.assertEqual([normalize(k, key_type) for k in words[0::2]], normalized)
            # binary64 zeros and NaNs share an image, so only that file may repeat one
            self.assertEqual(normalized, sorted(normalized))
            if key_type != KEY_FLOAT:
                self.assertEqual(len(normalized), len(set(normalized)))

    def test_split_tree_is_valid(self):
        tree = read_words("split_tree.hex")
        self.assertEqual(in_order_tree(sorted(tree)), tree)
        words = read_words("split_keys.hex")
        for key, leaf in zip(words[0::2], words[1::2]):
            self.assertEqual(search(key, tree), leaf)

    def test_complement_tree(self):
        tree = read_words("split_tree.hex")
        complement = read_words("split_tree_complement.hex")
        self.assertEqual(in_order_tree(sorted(complement)), complement)
        low = (1 << 55) - 1
        for index, (value, other) in enumerate(zip(tree, complement)):
            self.assertEqual((value ^ other) & low, low, index)
            self.assertEqual(other >> 55, uniform_splitters()[index] >> 55, index)

    def test_rebalance_cases_through_the_model(self):
        # drive each small case twice through the block model and compare map and statistics
        for name in ("heavy90", "one_leaf", "single", "straddle", "random", "zero"):
            with self.subTest(case=name):
                counts = read_words(f"rebal_{name}_counts.hex")
                model = Partitioner()
                for _ in range(2):
                    for lane, lane_counts in enumerate(deal_to_lanes(counts)):
                        for leaf, count in enumerate(lane_counts):
                            for _ in range(count):
                                model.send(lane, leaf << 55)
                    model.epoch_marker()
                    if model.swap_count == 0:
                        self.assertEqual(model.last_total, sum(counts))
                        model.swap_marker()
                        self.assertEqual(model.active_entries(),
                                         unpack_words(read_words(f"rebal_{name}_map.hex")))
                self.assertEqual(model.stats.last(), read_words(f"rebal_{name}_stats.hex"))

    def test_large_case(self):
        counts = read_words("rebal_large_counts.hex")
        self.assertGreaterEqual(sum(counts), 1 << 43)
        self.assertLess(sum(counts), 1 << 44)
        entries = build_entries(counts)
        self.assertEqual(unpack_words(read_words("rebal_large_map.hex")), entries)
        self.assertEqual(read_words("rebal_large_stats.hex"), spread_loads(entries, deal_to_lanes(counts)))


if __name__ == "__main__":
    unittest.main()
