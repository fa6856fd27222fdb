Reference model: a view's SATURATED flag from the headers counted in a snapshot period

--- a/model/tda_model.py
+++ b/model/tda_model.py
@@ -183,6 +183,12 @@
     beats.append(feature_beat(features90))
     return beats
 
+
+def saturated_flag(headers):
+    """A view's SATURATED bit for one snapshot period, from the headers of the
+    descriptors that the view's descriptor counter counted in that period."""
+    return int(any(header & (3 << 24) for header in headers))
+
 # =============================================================================
 # One view: window, counting, labels and events
 # =============================================================================
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -48,6 +48,18 @@
     assert m.LBP_CODE[0] == 0 and m.LBP_CODE[255] == 57
     assert sum(1 for code in m.LBP_CODE if code < 58) == 58
 
+    # SATURATED follows header bits 24 and 25 only, not the count flag in bit 26
+    flat = [1] * 64
+    peak = [1] * 64
+    peak[10] = m.BIN_MAX
+    plain = m.descriptor(0, 3, 0, m.COUNT_MAX, flat, flat, flat)[0]
+    lbp_peak = m.descriptor(0, 4, 1, 200, peak, flat, flat)[0]
+    pair_peak = m.descriptor(1, 5, 2, 200, flat, flat, peak)[0]
+    assert m.saturated_flag([]) == 0
+    assert m.saturated_flag([plain]) == 0
+    assert m.saturated_flag([plain, lbp_peak]) == 1
+    assert m.saturated_flag([pair_peak]) == 1
+
 # =============================================================================
 # Arithmetic vectors
 # =============================================================================
