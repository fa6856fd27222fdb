LBP fraction rounded to the nearest integer at the normalizer's output stage

diff --git a/rtl/tda_lbp_norm.sv b/rtl/tda_lbp_norm.sv
index 2c3566f..a21bc85 100644
--- a/rtl/tda_lbp_norm.sv
+++ b/rtl/tda_lbp_norm.sv
@@ -164,20 +164,32 @@ module tda_lbp_norm
   end
 
   // ---------------------------------------------------------------------------
-  // Output stage: one-step correction and limit
+  // Output stage: rounding to nearest and limit
   // ---------------------------------------------------------------------------
 
-  logic [7:0] result;
+  // q0 is the floor of 256 b / N or one below it, so r0 < 2N, and the nearest
+  // integer is q0 plus one for each of N and 3N that 2 r0 reaches. A tie
+  // rounds up.
+  logic [REM_BITS:0]     remainder_double;
+  logic [COUNT_BITS+1:0] count_triple;
+  logic                  past_half;
+  logic                  past_three_halves;
+  logic [8:0]            rounded;
+  logic [7:0]            result;
+
+  assign remainder_double  = {s5_remainder, 1'b0};
+  assign count_triple      = (COUNT_BITS + 2)'(s5_count) + ((COUNT_BITS + 2)'(s5_count) << 1);
+  assign past_half         = remainder_double >= (REM_BITS + 1)'(s5_count);
+  assign past_three_halves = remainder_double >= (REM_BITS + 1)'(count_triple);
+  assign rounded           = 9'(s5_quotient) + 9'(past_half) + 9'(past_three_halves);
 
   always_comb begin
     if (s5_empty) begin
       result = 8'd0;
-    end else if (s5_large) begin
+    end else if (s5_large || rounded[8]) begin
       result = 8'd255;
-    end else if (s5_remainder >= REM_BITS'(s5_count)) begin
-      result = s5_quotient + 8'd1;
     end else begin
-      result = s5_quotient;
+      result = rounded[7:0];
     end
   end
 
