# Generates the testbench vectors tests/cases/norm_*.hex, split_*.hex, rebal_*_{counts,map,stats}.hex and spray_*_seq.hex.
import argparse
import os
import random
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rpmodel import (KEY_FLOAT, KEY_SIGNED, KEY_STRING, KEY_UNSIGNED, LEAVES, Spray, build_entries,
                     in_order_tree, normalize, pack_words, search, unpack_entry)
from rpmodel.rebalance import deal_to_lanes, spread_loads

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
MASK64 = (1 << 64) - 1
NORM_RECORDS = 64
SPLIT_RECORDS = 1024
SPRAY_RECORDS = 1024


def hex_lines(values):
    for value in values:
        if not 0 <= value <= MASK64:
            raise ValueError(f"value {value:#x} does not fit 64 bits")
    return "".join(f"{value:016x}\n" for value in values)


def float_bits(value):
    return struct.unpack("<Q", struct.pack("<d", value))[0]


def string_key(text):
    return int.from_bytes(text.ljust(8, b"\0"), "little")


# Key type vectors

def special_keys(key_type):
    if key_type == KEY_UNSIGNED:
        return [0, 1, 2, MASK64, MASK64 - 1, 1 << 63, (1 << 63) - 1, (1 << 63) + 1,
                1 << 55, (1 << 55) - 1, 1 << 59, (1 << 59) - 1]
    if key_type == KEY_SIGNED:
        return [v & MASK64 for v in (0, 1, -1, 2, -2, 1 << 63, (1 << 63) - 1, -(1 << 63) + 1,
                                     1 << 55, -(1 << 55), (1 << 59) - 1, -(1 << 59) - 1)]
    if key_type == KEY_FLOAT:
        return [float_bits(0.0), float_bits(-0.0), float_bits(float("inf")), float_bits(float("-inf")),
                0x7FF8000000000000, 0x7FF0000000000001, 0xFFF8000000000000, 0xFFF0000000000001,
                0x7FFFFFFFFFFFFFFF, MASK64, 0x7FEFFFFFFFFFFFFF, 0xFFEFFFFFFFFFFFFF,
                0x0010000000000000, 0x8010000000000000, 0x0000000000000001, 0x8000000000000001,
                0x000FFFFFFFFFFFFF, 0x800FFFFFFFFFFFFF, float_bits(1.0), float_bits(-1.0),
                float_bits(0.5), float_bits(-0.5), float_bits(2.0), float_bits(-2.0),
                float_bits(1e300), float_bits(-1e300),
                0x7FF4000000000000, 0xFFF4000000000000, 0x7FF8000000000001, 0xFFFC00000000ABCD,
                0x7FF0000000000002, 0xFFF7FFFFFFFFFFFF, 0x8000000000000002, 0x0000000000000002]
    return [string_key(text) for text in (
        b"", b"a", b"ab", b"abc", b"abd", b"abcdefgh", b"b", b"\x01", b"\x00\x01", b"\x00" * 7 + b"\x01",
        b"\xff" * 8, b"\xff", b"\x7f", b"\x80", b"A", b"Z", b"zzzzzzzz", b"\x00\xff")]


def random_key(rng, key_type):
    if key_type == KEY_FLOAT and rng.random() < 0.5:
        return float_bits(rng.uniform(-1e6, 1e6))
    if key_type == KEY_STRING and rng.random() < 0.5:
        length = rng.randint(1, 8)
        return string_key(bytes(rng.choice(b"abcdefghijklmnopqrstuvwxyz") for _ in range(length)))
    return rng.getrandbits(64)


def norm_file(key_type, seed):
    rng = random.Random(seed)
    keys = list(dict.fromkeys(special_keys(key_type)))
    while len(keys) < NORM_RECORDS:
        key = random_key(rng, key_type)
        if key not in keys:
            keys.append(key)
    keys.sort(key=lambda key: normalize(key, key_type))
    words = []
    for key in keys:
        words += [key, normalize(key, key_type)]
    return words


# Programmed splitters

def split_files(seed):
    rng = random.Random(seed)
    values = set()
    while len(values) < 511:
        values.add(rng.randint(1, MASK64 - 1))
    values = sorted(values)
    splitters = in_order_tree(values)

    keys = list(values) + [0, MASK64]
    keys += [value - 1 for value in rng.sample(values, 128)]
    keys += [value + 1 for value in rng.sample(values, 128)]
    while len(keys) < SPLIT_RECORDS:
        keys.append(rng.getrandbits(64))
    rng.shuffle(keys)

    words = []
    for key in keys:
        words += [key, search(key, splitters)]
    return splitters, words


def complement_tree(splitters):
    """Search tree whose splitters are the complement of the given tree's in bits 54:0.

    Bits 63:55 are those of the uniform tree, so that the ascending order, and with it a valid
    search tree, is kept whatever the low bits are.
    """
    low = (1 << 55) - 1
    values = sorted(splitters)
    return in_order_tree([((rank + 1) << 55) | (~value & low) for rank, value in enumerate(values)])


# Rebalance cases

def rebalance_counts(seed):
    rng = random.Random(seed)
    cases = {}
    cases["zero"] = [0] * LEAVES

    heavy = [0] * LEAVES
    for leaf in range(80):
        heavy[leaf] = 20
    heavy[80] = 28800
    for leaf in range(81, 161):
        heavy[leaf] = 20
    cases["heavy90"] = heavy

    for name, leaf, total in (("one_leaf", 300, 4096), ("first_leaf", 0, 1000),
                              ("last_leaf", 511, 1000), ("single", 200, 1)):
        counts = [0] * LEAVES
        counts[leaf] = total
        cases[name] = counts

    cases["uniform"] = [16] * LEAVES

    straddle = [0] * LEAVES
    for leaf in range(50, 150):
        straddle[leaf] = 32
    cases["straddle"] = straddle

    random_counts = [0] * LEAVES
    for leaf in rng.sample(range(LEAVES), 200):
        random_counts[leaf] = rng.randint(1, 100)
    for leaf in rng.sample(range(LEAVES), 3):
        random_counts[leaf] = rng.randint(2000, 5000)
    cases["random"] = random_counts

    large = [rng.randint(0, 8 * ((1 << 32) - 1)) for _ in range(LEAVES)]
    for leaf in rng.sample(range(LEAVES), 8):
        large[leaf] = 8 * ((1 << 32) - 1)
    cases["large"] = large
    return cases


def spray_sequence(entries, seed):
    rng = random.Random(seed)
    heavy = [leaf for leaf in range(LEAVES) if unpack_entry(entries[leaf])[1] > 1]
    spray = Spray()
    words = []
    for _ in range(SPRAY_RECORDS):
        if heavy and rng.random() < 0.6:
            leaf = rng.choice(heavy)
        else:
            leaf = rng.randrange(LEAVES)
        words += [leaf, spray.partition(entries[leaf])]
    return words


def all_files():
    files = {}
    for key_type, name in ((KEY_UNSIGNED, "unsigned"), (KEY_SIGNED, "signed"),
                           (KEY_FLOAT, "float"), (KEY_STRING, "string")):
        files[f"norm_{name}.hex"] = norm_file(key_type, 100 + key_type)

    splitters, split_keys = split_files(200)
    files["split_tree.hex"] = splitters
    files["split_keys.hex"] = split_keys
    files["split_tree_complement.hex"] = complement_tree(splitters)

    for index, (name, counts) in enumerate(rebalance_counts(300).items()):
        entries = build_entries(counts)
        files[f"rebal_{name}_counts.hex"] = counts
        files[f"rebal_{name}_map.hex"] = pack_words(entries)
        files[f"rebal_{name}_stats.hex"] = spread_loads(entries, deal_to_lanes(counts))
        if name in ("heavy90", "one_leaf", "straddle", "random"):
            files[f"spray_{name}_seq.hex"] = spray_sequence(entries, 400 + index)
    return files


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors into tests/cases/.")
    parser.add_argument("--check", action="store_true", help="compare with the files on disk, write nothing")
    parser.add_argument("--out", default=CASES)
    args = parser.parse_args()

    stale = []
    for name, values in sorted(all_files().items()):
        path = os.path.join(args.out, name)
        text = hex_lines(values)
        if args.check:
            try:
                with open(path) as handle:
                    if handle.read() != text:
                        stale.append(name)
            except FileNotFoundError:
                stale.append(name)
            continue
        os.makedirs(args.out, exist_ok=True)
        with open(path, "w") as handle:
            handle.write(text)
        print(f"{name} {len(values)}")

    if stale:
        print("out of date: " + " ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
