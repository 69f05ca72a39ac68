diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index cfd86aa..b7aed62 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -11,7 +11,7 @@ lines, and a record is a fixed number of consecutive lines.
 =============================  =======  =====  ==================================================
 File                           Records  Words  Record
 =============================  =======  =====  ==================================================
-``norm_TYPE.hex``              64       2      raw key, normalized key (ascending normalized order)
+``norm_TYPE.hex``              64       2      raw key, normalized key (normalized order)
 ``split_tree.hex``             511      1      splitter at heap index ``2^l - 1 + n``
 ``split_keys.hex``             1024     2      unsigned key, expected leaf with ``split_tree.hex``
 ``split_tree_complement.hex``  511      1      splitter at heap index ``2^l - 1 + n``, complement tree
@@ -25,10 +25,12 @@ The complement tree has the complement of ``split_tree.hex`` in bits 54:0 of eve
 uniform tree's bits 63:55, which keep it a search tree, so that each of those bits is seen at both
 values.
 
-TYPE is ``unsigned``, ``signed``, ``float`` or ``string``. The rebalance cases NAME are ``zero``,
-``heavy90``, ``one_leaf``, ``first_leaf``, ``last_leaf``, ``single``, ``uniform``, ``straddle``,
-``random`` and ``large``; the spray sequences exist for ``heavy90``, ``one_leaf``, ``straddle`` and
-``random`` and use the map of the same name with all offsets zero at the first record.
+TYPE is ``unsigned``, ``signed``, ``float`` or ``string``. The normalized keys ascend, and only
+``norm_float.hex`` repeats one, since both binary64 zeros share an image and so does every NaN.
+The rebalance cases NAME are ``zero``, ``heavy90``, ``one_leaf``, ``first_leaf``, ``last_leaf``,
+``single``, ``uniform``, ``straddle``, ``random`` and ``large``; the spray sequences exist for
+``heavy90``, ``one_leaf``, ``straddle`` and ``random`` and use the map of the same name with all
+offsets zero at the first record.
 
 For the statistics file the counts are driven again after the swap that installs the map, with
 tuple ``t`` of each leaf sent to lane ``t mod 8``. ``large`` has counts above what tuples can reach
diff --git a/tests/cases/norm_float.hex b/tests/cases/norm_float.hex
index 7553ef1..dd85f70 100644
--- a/tests/cases/norm_float.hex
+++ b/tests/cases/norm_float.hex
@@ -1,9 +1,3 @@
-ffffffffffffffff
-0000000000000000
-fff8000000000000
-0007ffffffffffff
-fff0000000000001
-000ffffffffffffe
 fff0000000000000
 000fffffffffffff
 ffefffffffffffff
@@ -32,8 +26,6 @@ bfe0000000000000
 401fffffffffffff
 be0ac523a3a4ea5a
 41f53adc5c5b15a5
-b9ebcddb626ca88c
-461432249d935773
 9a586d20bf6359a4
 65a792df409ca65b
 94d0f69b90f5eb6c
@@ -46,20 +38,22 @@ b9ebcddb626ca88c
 7fefffffffffffff
 800fffffffffffff
 7ff0000000000000
+8000000000000002
+7ffffffffffffffd
 8000000000000001
 7ffffffffffffffe
-8000000000000000
-7fffffffffffffff
 0000000000000000
 8000000000000000
+8000000000000000
+8000000000000000
 0000000000000001
 8000000000000001
+0000000000000002
+8000000000000002
 000fffffffffffff
 800fffffffffffff
 0010000000000000
 8010000000000000
-0c60669f8713d778
-8c60669f8713d778
 1188cfc5ab985207
 9188cfc5ab985207
 20b060c56ece5cd8
@@ -86,10 +80,6 @@ c10c4fd497dd3cf8
 c10d90d9d09e7480
 410eb1a9a1873838
 c10eb1a9a1873838
-4113dbc84b8047dc
-c113dbc84b8047dc
-4116852711020ef8
-c116852711020ef8
 4116e7599503b5f4
 c116e7599503b5f4
 4119f0d7943973ec
@@ -98,20 +88,12 @@ c119f0d7943973ec
 c11daa3551e3a070
 4122eee6f7f5e036
 c122eee6f7f5e036
-4125dab413f8ac4e
-c125dab413f8ac4e
-412ab7282ae46aa4
-c12ab7282ae46aa4
 412b50f46009766e
 c12b50f46009766e
 446476ffe38993b5
 c46476ffe38993b5
 4af525996263f0db
 caf525996263f0db
-4ead90d72c094cc9
-cead90d72c094cc9
-5096408f368d1a51
-d096408f368d1a51
 5d0b02342ac10b72
 dd0b02342ac10b72
 7e37e43c8800759c
@@ -120,9 +102,27 @@ fe37e43c8800759c
 ffefffffffffffff
 7ff0000000000000
 fff0000000000000
+7ff8000000000000
+fff8000000000000
 7ff0000000000001
+fff8000000000000
+fff8000000000000
+fff8000000000000
 fff0000000000001
-7ff8000000000000
 fff8000000000000
 7fffffffffffffff
+fff8000000000000
 ffffffffffffffff
+fff8000000000000
+7ff4000000000000
+fff8000000000000
+fff4000000000000
+fff8000000000000
+7ff8000000000001
+fff8000000000000
+fffc00000000abcd
+fff8000000000000
+7ff0000000000002
+fff8000000000000
+fff7ffffffffffff
+fff8000000000000
