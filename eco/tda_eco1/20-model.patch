Reference model and its vectors: LBP fractions rounded to the nearest integer

diff --git a/model/gen_cases.py b/model/gen_cases.py
index f95ae20..d5a0aa1 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -37,9 +37,12 @@ def hexw(value, digits):
 def known_values():
     assert m.fraction(500, 1000) == 128
     assert m.fraction(1, 1) == 255
+    assert m.fraction(0, 1) == 0
     assert m.fraction(0, 0) == 0
     assert m.fraction(65535, 1) == 255
-    assert m.fraction_nearest(482, 533) == 232
+    assert m.fraction(482, 533) == 232
+    assert m.fraction(1, 512) == 1
+    assert m.fraction(1, 513) == 0
     assert m.quotient(5, 0, 3) == 0
     assert m.log2_estimate(1) == m.LOG2_TABLE[0]
     assert m.LBP_CODE[0] == 0 and m.LBP_CODE[255] == 57
@@ -63,6 +66,15 @@ def fraction_cases(rng):
         for candidate in (b - 1, b, b + 1):
             if 0 <= candidate <= 65535:
                 pairs.append((n, candidate))
+
+    # Ties, where 512 b = (2k + 1) N, exist only for N a multiple of 512
+    for multiple in (1, 2, 3, 7, 127, 2047):
+        for k in (0, 1, 100, 127, 253, 254, 255):
+            b = (2 * k + 1) * multiple
+            for candidate in (b - 1, b, b + 1):
+                if 0 <= candidate <= 65535:
+                    pairs.append((512 * multiple, candidate))
+
     lines = []
     for n, b in pairs:
         lines.append(hexw(n, 5) + hexw(b, 4) + hexw(m.fraction(b, n), 2))
@@ -286,7 +298,7 @@ def main():
           "One line a pattern, 0 to 255: code (2 digits)", ["%02x" % c for c in m.LBP_CODE])
     write("log2_table.hex", "T(i) of the log2 estimate",
           "One line an index, 0 to 63: T(i) (3 digits)", ["%03x" % t for t in m.LOG2_TABLE])
-    write("fraction_vectors.hex", "LBP fractions floor(256 b / N), limited to 255",
+    write("fraction_vectors.hex", "LBP fractions, the nearest integer to 256 b / N with halves up, limited to 255",
           "N (5 digits), b (4 digits), fraction (2 digits)", fraction_cases(rng))
     write("quotient_vectors.hex", "Scaled quotient Q(x, D, k)",
           "x (16 digits), D (6 digits), k (2 digits), Q (16 digits)", quotient_cases(rng))
diff --git a/model/tda_model.py b/model/tda_model.py
index 5fba4e2..0b09430 100755
--- a/model/tda_model.py
+++ b/model/tda_model.py
@@ -79,13 +79,7 @@ def level(gray):
 # =============================================================================
 
 def fraction(bin_value, count):
-    if count == 0:
-        return 0
-    return min(255, (256 * bin_value) // count)
-
-
-def fraction_nearest(bin_value, count):
-    # First ECO revision: nearest integer, halves rounded up, limited to 255
+    # Nearest integer, halves rounded up, limited to 255
     if count == 0:
         return 0
     return min(255, (512 * bin_value + count) // (2 * count))
@@ -157,7 +151,7 @@ def feature_beat(values):
     return beat
 
 
-def descriptor(view, label, sequence, count, lbp, p0, p90, nearest=False):
+def descriptor(view, label, sequence, count, lbp, p0, p90):
     """The eleven beats of one descriptor, from the bins as read at the close."""
     header = MARKER << 56
     header |= view << 55
@@ -172,8 +166,7 @@ def descriptor(view, label, sequence, count, lbp, p0, p90, nearest=False):
     header |= (sequence & 255) << 16
     beats = [header]
 
-    normalize = fraction_nearest if nearest else fraction
-    fractions = [normalize(b, count) for b in lbp[:59]]
+    fractions = [fraction(b, count) for b in lbp[:59]]
     for beat_index in range(1, 8):
         beat = 0
         for i in range(8):
