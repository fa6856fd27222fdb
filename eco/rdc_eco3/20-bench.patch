Testbench of the mended third ECO's revision: a SATURATED read whose byte 2 comes within four ring_clk cycles of rst_n falling may return the last copy taken before the reset or 0 (interface specification, section 6.1), in the reply model and in the test's own check

diff --git a/tb/tda_tb_saturated.svh b/tb/tda_tb_saturated.svh
--- a/tb/tda_tb_saturated.svh
+++ b/tb/tda_tb_saturated.svh
@@ -14,6 +14,12 @@
   logic [1:0]  saturated_cut_copy;
   bit          saturated_cut;
   bit          saturated_cut_open;
+  logic [1:0]  saturated_reset_copy;
+  bit          saturated_reset_open;
+  realtime     rst_n_fell_at;
+
+  always @(negedge rst_n)
+    rst_n_fell_at = $realtime;
   logic [63:0] period_headers [2][$];
   logic [63:0] copied_headers [2][$];
 
@@ -35,6 +41,7 @@
       saturated_cut_open = 1'b0;
     end
     saturated_cut = 1'b0;
+    saturated_reset_open = 1'b0;
     saturated_copy = saturated_live;
     saturated_live = 2'b00;
     for (int v = 0; v < 2; v++) begin
@@ -44,6 +51,8 @@
   endfunction
 
   function automatic void saturated_clk_reset();
+    saturated_reset_copy = saturated_copy;
+    saturated_reset_open = 1'b1;
     saturated_live = 2'b00;
     saturated_copy = 2'b00;
     saturated_cut = 1'b0;
@@ -55,6 +64,7 @@
   endfunction
 
   function automatic void saturated_ring_reset();
+    saturated_reset_open = 1'b0;
     if (snap_in_progress) begin
       saturated_cut = 1'b1;
       saturated_cut_copy = saturated_copy;
@@ -63,7 +73,10 @@
 
   // A read during a snapshot gives 0, or the new copy if the snapshot has
   // completed unseen. After either reset and before the next snapshot it gives
-  // 0, since SNAPSHOT bit 0 is 0 after a ring reset and rst_n clears the copies.
+  // 0, since SNAPSHOT bit 0 is 0 after a ring reset and the ring clears it
+  // after rst_n; but a read whose byte 2 comes within four ring_clk cycles
+  // (200 ns) of rst_n falling may still give the last copy taken before the
+  // reset (interface specification, section 6.1).
   function automatic void saturated_value(output logic [15:0] value, output logic [15:0] mask,
                                           output bit alternative, output logic [15:0] alt_value);
     value = {14'd0, saturated_copy};
@@ -83,6 +96,11 @@
       mask = '0;
     end else begin
       value = '0;
+      if (saturated_reset_open && $realtime - rst_n_fell_at <= 4 * 50.0) begin
+        mask = '0;
+        alternative = 1'b1;
+        alt_value = {14'd0, saturated_reset_copy};
+      end
     end
   endfunction
 
@@ -330,6 +348,7 @@
     logic [15:0] value;
     bit          in_progress;
     realtime     asserted;
+    realtime     byte2_by;
     longint      start;
     int          small_before;
     for (int label = 0; label < 3; label++) begin
@@ -472,9 +491,15 @@
     rst_n = 1'b0;
     asserted = $realtime;
     offer_at_release();
+    // Interface specification, section 6.1: a read whose byte 2 arrives
+    // within four ring_clk cycles of rst_n falling returns the last copy
+    // taken before the reset (0002) or 0, and a later one 0. Byte 2 is
+    // sampled at most three cycles and a half after the frame starts.
+    byte2_by = $realtime - asserted + 175.0;
     ring_read('h04, value);
-    if (value != 16'h0000)
-      fail($sformatf("SATURATED read %04h during rst_n, expected 0000 (copy 0002 cleared)", value));
+    if (byte2_by <= 200.0 ? value != 16'h0000 && value != 16'h0002 : value != 16'h0000)
+      fail($sformatf("SATURATED read %04h during rst_n with byte 2 at most %0.1f ns after it fell, expected %s",
+                     value, byte2_by, byte2_by <= 200.0 ? "0002 (the last copy) or 0000" : "0000"));
     saturated_release(1'b1, 1'b0, asserted, value);
     if (value != 16'h0000)
       fail($sformatf("SATURATED read %04h at the first ring edge after rst_n, expected 0000", value));
