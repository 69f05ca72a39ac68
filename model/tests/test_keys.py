import math
import os
import random
import struct
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir))

from rpmodel import KEY_FLOAT, KEY_SIGNED, KEY_STRING, KEY_UNSIGNED, normalize

MASK64 = (1 << 64) - 1


def bits(value):
    return struct.unpack("<Q", struct.pack("<d", value))[0]


class NormalizerTest(unittest.TestCase):
    def test_unsigned_is_identity(self):
        for key in (0, 1, 1 << 63, MASK64):
            self.assertEqual(normalize(key, KEY_UNSIGNED), key)

    def test_signed_flips_bit_63(self):
        self.assertEqual(normalize(0, KEY_SIGNED), 1 << 63)
        self.assertEqual(normalize(MASK64, KEY_SIGNED), (1 << 63) - 1)
        self.assertEqual(normalize(1 << 63, KEY_SIGNED), 0)

    def test_signed_order(self):
        rng = random.Random(1)
        values = [rng.randint(-(1 << 63), (1 << 63) - 1) for _ in range(2000)]
        values += [-(1 << 63), -1, 0, 1, (1 << 63) - 1]
        ranked = sorted(values, key=lambda v: normalize(v & MASK64, KEY_SIGNED))
        self.assertEqual(ranked, sorted(values))

    def test_float_examples(self):
        self.assertEqual(normalize(bits(0.0), KEY_FLOAT), 1 << 63)
        self.assertEqual(normalize(bits(-0.0), KEY_FLOAT), 1 << 63)
        self.assertEqual(normalize(bits(1.0), KEY_FLOAT), 0xBFF0000000000000)
        self.assertEqual(normalize(bits(-1.0), KEY_FLOAT), 0x400FFFFFFFFFFFFF)
        self.assertEqual(normalize(bits(float("-inf")), KEY_FLOAT), 0x000FFFFFFFFFFFFF)
        self.assertEqual(normalize(bits(float("inf")), KEY_FLOAT), 0xFFF0000000000000)
        self.assertEqual(normalize(0x8000000000000001, KEY_FLOAT), 0x7FFFFFFFFFFFFFFE)
        self.assertEqual(normalize(0x0000000000000001, KEY_FLOAT), 0x8000000000000001)

    def test_float_order(self):
        rng = random.Random(2)
        values = [rng.uniform(-1e9, 1e9) for _ in range(1000)]
        values += [struct.unpack("<d", struct.pack("<Q", rng.getrandbits(64)))[0] for _ in range(1000)]
        values = [v for v in values if not math.isnan(v)]
        values += [0.0, -0.0, 5e-324, -5e-324, float("inf"), float("-inf"), 1.7976931348623157e308]
        ranked = sorted(values, key=lambda v: normalize(bits(v), KEY_FLOAT))
        self.assertEqual(ranked, sorted(values))
        for low, high in zip(ranked, ranked[1:]):
            self.assertEqual(low == high, normalize(bits(low), KEY_FLOAT) == normalize(bits(high), KEY_FLOAT))

    def test_float_zeros_are_equal(self):
        # example (a): a level-0 splitter at the image of 0.0 puts both zeros on its right
        self.assertEqual(normalize(bits(-0.0), KEY_FLOAT), normalize(bits(0.0), KEY_FLOAT))
        self.assertGreater(normalize(bits(-0.0), KEY_FLOAT), normalize(bits(-5e-324), KEY_FLOAT))
        self.assertLess(normalize(bits(-0.0), KEY_FLOAT), normalize(bits(5e-324), KEY_FLOAT))

    def test_float_nans_are_equal_and_last(self):
        # example (b): the default NaN of common processors and the positive quiet NaN
        self.assertEqual(normalize(0xFFF8000000000000, KEY_FLOAT), 0xFFF8000000000000)
        self.assertEqual(normalize(0x7FF8000000000000, KEY_FLOAT), 0xFFF8000000000000)
        rng = random.Random(4)
        nans = [0x7FF0000000000001, 0xFFF0000000000001, 0x7FF7FFFFFFFFFFFF, 0xFFF7FFFFFFFFFFFF,
                0x7FFFFFFFFFFFFFFF, MASK64, 0x7FF8000000000001, 0xFFFC000000000000]
        nans += [(rng.getrandbits(1) << 63) | (0x7FF << 52) | rng.randrange(1, 1 << 52) for _ in range(1000)]
        for key in nans:
            self.assertEqual(normalize(key, KEY_FLOAT), 0xFFF8000000000000, hex(key))
        self.assertGreater(0xFFF8000000000000, normalize(bits(float("inf")), KEY_FLOAT))

    def test_float_other_values_keep_their_image(self):
        def released(key):
            return ~key & MASK64 if key & (1 << 63) else key ^ (1 << 63)

        rng = random.Random(5)
        keys = [rng.getrandbits(64) for _ in range(5000)]
        keys += [bits(float("inf")), bits(float("-inf")), 0x000FFFFFFFFFFFFF, 0x800FFFFFFFFFFFFF,
                 0x0000000000000001, 0x8000000000000001, 0x7FEFFFFFFFFFFFFF, 0xFFEFFFFFFFFFFFFF]
        for key in keys:
            nan = key & (0x7FF << 52) == 0x7FF << 52 and key & ((1 << 52) - 1)
            if nan or key & ~(1 << 63) & MASK64 == 0:
                continue
            self.assertEqual(normalize(key, KEY_FLOAT), released(key), hex(key))

    def test_string_byte_0_is_most_significant(self):
        self.assertEqual(normalize(0x61, KEY_STRING), 0x6100000000000000)
        self.assertEqual(normalize(0x0102030405060708, KEY_STRING), 0x0807060504030201)

    def test_string_order(self):
        rng = random.Random(3)
        texts = [bytes(rng.randrange(256) for _ in range(rng.randint(0, 8))) for _ in range(2000)]
        texts += [b"", b"a", b"ab", b"abc", b"\xff" * 8, b"\x00\x01"]
        padded = sorted(set(t.ljust(8, b"\0") for t in texts))
        ranked = sorted(padded, key=lambda t: normalize(int.from_bytes(t, "little"), KEY_STRING))
        self.assertEqual(ranked, padded)

    def test_bad_input(self):
        with self.assertRaises(ValueError):
            normalize(0, 4)
        with self.assertRaises(ValueError):
            normalize(1 << 64, KEY_UNSIGNED)


if __name__ == "__main__":
    unittest.main()
