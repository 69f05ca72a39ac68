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
        self.assertEqual(normalize(bits(-0.0), KEY_FLOAT), (1 << 63) - 1)
        self.assertEqual(normalize(bits(1.0), KEY_FLOAT), 0xBFF0000000000000)
        self.assertEqual(normalize(bits(-1.0), KEY_FLOAT), 0x400FFFFFFFFFFFFF)
        self.assertEqual(normalize(bits(float("-inf")), KEY_FLOAT), 0x000FFFFFFFFFFFFF)

    def test_float_order(self):
        rng = random.Random(2)
        values = [rng.uniform(-1e9, 1e9) for _ in range(1000)]
        values += [struct.unpack("<d", struct.pack("<Q", rng.getrandbits(64)))[0] for _ in range(1000)]
        values = [v for v in values if not math.isnan(v)]
        values += [0.0, 5e-324, -5e-324, float("inf"), float("-inf"), 1.7976931348623157e308]
        ranked = sorted(values, key=lambda v: normalize(bits(v), KEY_FLOAT))
        self.assertEqual(ranked, sorted(values))

    def test_float_signed_zero_infinity_nan(self):
        def key(v):
            return normalize(v if isinstance(v, int) else bits(v), KEY_FLOAT)

        self.assertLess(key(-0.0), key(0.0))
        self.assertLess(key(float("-inf")), key(-1.7976931348623157e308))
        self.assertGreater(key(float("inf")), key(1.7976931348623157e308))
        # NaNs sort by their bits, outside the infinities
        self.assertGreater(key(0x7FF8000000000000), key(float("inf")))
        self.assertGreater(key(0x7FF8000000000000), key(0x7FF0000000000001))
        self.assertLess(key(0xFFF8000000000000), key(float("-inf")))
        self.assertLess(key(0xFFF8000000000001), key(0xFFF8000000000000))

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
