diff --git a/model/gen_cases.py b/model/gen_cases.py
index 2496362..b30aea6 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -49,7 +49,9 @@ def special_keys(key_type):
                 0x0010000000000000, 0x8010000000000000, 0x0000000000000001, 0x8000000000000001,
                 0x000FFFFFFFFFFFFF, 0x800FFFFFFFFFFFFF, float_bits(1.0), float_bits(-1.0),
                 float_bits(0.5), float_bits(-0.5), float_bits(2.0), float_bits(-2.0),
-                float_bits(1e300), float_bits(-1e300)]
+                float_bits(1e300), float_bits(-1e300),
+                0x7FF4000000000000, 0xFFF4000000000000, 0x7FF8000000000001, 0xFFFC00000000ABCD,
+                0x7FF0000000000002, 0xFFF7FFFFFFFFFFFF, 0x8000000000000002, 0x0000000000000002]
     return [string_key(text) for text in (
         b"", b"a", b"ab", b"abc", b"abd", b"abcdefgh", b"b", b"\x01", b"\x00\x01", b"\x00" * 7 + b"\x01",
         b"\xff" * 8, b"\xff", b"\x7f", b"\x80", b"A", b"Z", b"zzzzzzzz", b"\x00\xff")]
diff --git a/model/rpmodel/keys.py b/model/rpmodel/keys.py
index 1d8a518..5265ce8 100644
--- a/model/rpmodel/keys.py
+++ b/model/rpmodel/keys.py
@@ -7,6 +7,18 @@ KEY_STRING = 3
 
 MASK64 = (1 << 64) - 1
 SIGN = 1 << 63
+EXPONENT = 0x7FF << 52
+FRACTION = (1 << 52) - 1
+QUIET_NAN = 0x7FF8000000000000
+
+
+def canonical_float(key):
+    """Minus zero as plus zero and every NaN as the quiet NaN, so that equal keys share an image."""
+    if key & EXPONENT == EXPONENT and key & FRACTION:
+        return QUIET_NAN
+    if key & ~SIGN & MASK64 == 0:
+        return 0
+    return key
 
 
 def normalize(key, key_type):
@@ -18,6 +30,7 @@ def normalize(key, key_type):
     if key_type == KEY_SIGNED:
         return key ^ SIGN
     if key_type == KEY_FLOAT:
+        key = canonical_float(key)
         if key & SIGN:
             return ~key & MASK64
         return key ^ SIGN
diff --git a/model/tests/test_cases.py b/model/tests/test_cases.py
index 718c142..7c907b6 100644
--- a/model/tests/test_cases.py
+++ b/model/tests/test_cases.py
@@ -6,7 +6,7 @@ HERE = os.path.dirname(os.path.abspath(__file__))
 sys.path.insert(0, os.path.join(HERE, os.pardir))
 
 import gen_cases
-from rpmodel import Partitioner, build_entries, in_order_tree, normalize, search, uniform_splitters
+from rpmodel import KEY_FLOAT, Partitioner, build_entries, in_order_tree, normalize, search, uniform_splitters
 from rpmodel.rebalance import deal_to_lanes, spread_loads, unpack_words
 
 
@@ -42,7 +42,10 @@ class GeneratedCasesTest(unittest.TestCase):
             words = read_words(f"norm_{name}.hex")
             normalized = words[1::2]
             self.assertEqual([normalize(k, key_type) for k in words[0::2]], normalized)
-            self.assertEqual(normalized, sorted(set(normalized)))
+            # binary64 zeros and NaNs share an image, so only that file may repeat one
+            self.assertEqual(normalized, sorted(normalized))
+            if key_type != KEY_FLOAT:
+                self.assertEqual(len(normalized), len(set(normalized)))
 
     def test_split_tree_is_valid(self):
         tree = read_words("split_tree.hex")
diff --git a/model/tests/test_keys.py b/model/tests/test_keys.py
index fae42cc..0a4324e 100644
--- a/model/tests/test_keys.py
+++ b/model/tests/test_keys.py
@@ -35,32 +35,56 @@ class NormalizerTest(unittest.TestCase):
 
     def test_float_examples(self):
         self.assertEqual(normalize(bits(0.0), KEY_FLOAT), 1 << 63)
-        self.assertEqual(normalize(bits(-0.0), KEY_FLOAT), (1 << 63) - 1)
+        self.assertEqual(normalize(bits(-0.0), KEY_FLOAT), 1 << 63)
         self.assertEqual(normalize(bits(1.0), KEY_FLOAT), 0xBFF0000000000000)
         self.assertEqual(normalize(bits(-1.0), KEY_FLOAT), 0x400FFFFFFFFFFFFF)
         self.assertEqual(normalize(bits(float("-inf")), KEY_FLOAT), 0x000FFFFFFFFFFFFF)
+        self.assertEqual(normalize(bits(float("inf")), KEY_FLOAT), 0xFFF0000000000000)
+        self.assertEqual(normalize(0x8000000000000001, KEY_FLOAT), 0x7FFFFFFFFFFFFFFE)
+        self.assertEqual(normalize(0x0000000000000001, KEY_FLOAT), 0x8000000000000001)
 
     def test_float_order(self):
         rng = random.Random(2)
         values = [rng.uniform(-1e9, 1e9) for _ in range(1000)]
         values += [struct.unpack("<d", struct.pack("<Q", rng.getrandbits(64)))[0] for _ in range(1000)]
         values = [v for v in values if not math.isnan(v)]
-        values += [0.0, 5e-324, -5e-324, float("inf"), float("-inf"), 1.7976931348623157e308]
+        values += [0.0, -0.0, 5e-324, -5e-324, float("inf"), float("-inf"), 1.7976931348623157e308]
         ranked = sorted(values, key=lambda v: normalize(bits(v), KEY_FLOAT))
         self.assertEqual(ranked, sorted(values))
-
-    def test_float_signed_zero_infinity_nan(self):
-        def key(v):
-            return normalize(v if isinstance(v, int) else bits(v), KEY_FLOAT)
-
-        self.assertLess(key(-0.0), key(0.0))
-        self.assertLess(key(float("-inf")), key(-1.7976931348623157e308))
-        self.assertGreater(key(float("inf")), key(1.7976931348623157e308))
-        # NaNs sort by their bits, outside the infinities
-        self.assertGreater(key(0x7FF8000000000000), key(float("inf")))
-        self.assertGreater(key(0x7FF8000000000000), key(0x7FF0000000000001))
-        self.assertLess(key(0xFFF8000000000000), key(float("-inf")))
-        self.assertLess(key(0xFFF8000000000001), key(0xFFF8000000000000))
+        for low, high in zip(ranked, ranked[1:]):
+            self.assertEqual(low == high, normalize(bits(low), KEY_FLOAT) == normalize(bits(high), KEY_FLOAT))
+
+    def test_float_zeros_are_equal(self):
+        # example (a): a level-0 splitter at the image of 0.0 puts both zeros on its right
+        self.assertEqual(normalize(bits(-0.0), KEY_FLOAT), normalize(bits(0.0), KEY_FLOAT))
+        self.assertGreater(normalize(bits(-0.0), KEY_FLOAT), normalize(bits(-5e-324), KEY_FLOAT))
+        self.assertLess(normalize(bits(-0.0), KEY_FLOAT), normalize(bits(5e-324), KEY_FLOAT))
+
+    def test_float_nans_are_equal_and_last(self):
+        # example (b): the default NaN of common processors and the positive quiet NaN
+        self.assertEqual(normalize(0xFFF8000000000000, KEY_FLOAT), 0xFFF8000000000000)
+        self.assertEqual(normalize(0x7FF8000000000000, KEY_FLOAT), 0xFFF8000000000000)
+        rng = random.Random(4)
+        nans = [0x7FF0000000000001, 0xFFF0000000000001, 0x7FF7FFFFFFFFFFFF, 0xFFF7FFFFFFFFFFFF,
+                0x7FFFFFFFFFFFFFFF, MASK64, 0x7FF8000000000001, 0xFFFC000000000000]
+        nans += [(rng.getrandbits(1) << 63) | (0x7FF << 52) | rng.randrange(1, 1 << 52) for _ in range(1000)]
+        for key in nans:
+            self.assertEqual(normalize(key, KEY_FLOAT), 0xFFF8000000000000, hex(key))
+        self.assertGreater(0xFFF8000000000000, normalize(bits(float("inf")), KEY_FLOAT))
+
+    def test_float_other_values_keep_their_image(self):
+        def released(key):
+            return ~key & MASK64 if key & (1 << 63) else key ^ (1 << 63)
+
+        rng = random.Random(5)
+        keys = [rng.getrandbits(64) for _ in range(5000)]
+        keys += [bits(float("inf")), bits(float("-inf")), 0x000FFFFFFFFFFFFF, 0x800FFFFFFFFFFFFF,
+                 0x0000000000000001, 0x8000000000000001, 0x7FEFFFFFFFFFFFFF, 0xFFEFFFFFFFFFFFFF]
+        for key in keys:
+            nan = key & (0x7FF << 52) == 0x7FF << 52 and key & ((1 << 52) - 1)
+            if nan or key & ~(1 << 63) & MASK64 == 0:
+                continue
+            self.assertEqual(normalize(key, KEY_FLOAT), released(key), hex(key))
 
     def test_string_byte_0_is_most_significant(self):
         self.assertEqual(normalize(0x61, KEY_STRING), 0x6100000000000000)
