Testbench vector folder as a define, for the sign-off of the patched copy

diff --git a/tb/tda_tb.sv b/tb/tda_tb.sv
index ead4cf6..2926df8 100644
--- a/tb/tda_tb.sv
+++ b/tb/tda_tb.sv
@@ -4,6 +4,12 @@
 
 `timescale 1ns / 1ps
 
+// Vector folder. The sign-off of a patched copy runs the bench from the
+// project root and sets it to the copy's folder.
+`ifndef TDA_CASES
+`define TDA_CASES "tests/cases"
+`endif
+
 module tda_tb;
   import tda_tb_pkg::*;
 
@@ -1766,13 +1772,13 @@ module tda_tb;
       file_features[i] = '1;
     for (int i = 0; i < 8192; i++)
       file_descriptors[i] = '1;
-    $readmemh("tests/cases/lbp_codes.hex", file_codes);
-    $readmemh("tests/cases/log2_table.hex", file_log2);
-    $readmemh("tests/cases/fraction_vectors.hex", file_fractions);
-    $readmemh("tests/cases/quotient_vectors.hex", file_quotients);
-    $readmemh("tests/cases/log2_vectors.hex", file_log2_vectors);
-    $readmemh("tests/cases/feature_vectors.hex", file_features);
-    $readmemh("tests/cases/descriptor_vectors.hex", file_descriptors);
+    $readmemh({`TDA_CASES, "/lbp_codes.hex"}, file_codes);
+    $readmemh({`TDA_CASES, "/log2_table.hex"}, file_log2);
+    $readmemh({`TDA_CASES, "/fraction_vectors.hex"}, file_fractions);
+    $readmemh({`TDA_CASES, "/quotient_vectors.hex"}, file_quotients);
+    $readmemh({`TDA_CASES, "/log2_vectors.hex"}, file_log2_vectors);
+    $readmemh({`TDA_CASES, "/feature_vectors.hex"}, file_features);
+    $readmemh({`TDA_CASES, "/descriptor_vectors.hex"}, file_descriptors);
 
     for (int i = 0; i < 256; i++)
       if (file_codes[i] !== 8'(lbp_code[i])) begin
@@ -1882,9 +1888,9 @@ module tda_tb;
       file_events[i] = '1;
     for (int i = 0; i < 64; i++)
       file_expected[i] = '1;
-    $readmemh("tests/cases/scenario_pixels.hex", file_pixels);
-    $readmemh("tests/cases/scenario_events.hex", file_events);
-    $readmemh("tests/cases/scenario_expected.hex", file_expected);
+    $readmemh({`TDA_CASES, "/scenario_pixels.hex"}, file_pixels);
+    $readmemh({`TDA_CASES, "/scenario_events.hex"}, file_events);
+    $readmemh({`TDA_CASES, "/scenario_expected.hex"}, file_expected);
 
     // Front view from the end of a bank clear, MIN_COUNT 2
     clk_reset_state();
@@ -2042,7 +2048,7 @@ module tda_tb;
     longint      took;
     for (int i = 0; i < 16; i++)
       plan[i] = '1;
-    $readmemh("tests/cases/workload_plan.hex", plan);
+    $readmemh({`TDA_CASES, "/workload_plan.hex"}, plan);
     bring_up();
     pixel_rate_interior[0] = 200;
     pixel_rate_interior[1] = 200;
@@ -2169,7 +2175,7 @@ module tda_tb;
     logic [63:0] expected;
     for (int i = 0; i < 1036; i++)
       file_saturation[i] = '1;
-    $readmemh("tests/cases/saturation_case.hex", file_saturation);
+    $readmemh({`TDA_CASES, "/saturation_case.hex"}, file_saturation);
     if (&file_saturation[1035]) begin
       fail("saturation case file incomplete");
       return;
