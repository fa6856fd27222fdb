Testbench of the second revision: a registered segmenter by default, the transfer rule of six held events, and the queue fill at latency 2

diff --git a/design.json b/design.json
index eb21e9e..66376b2 100644
--- a/design.json
+++ b/design.json
@@ -38,7 +38,7 @@
     "timescale": "1ns/1ps",
     "plusargs": ["+test=workload", "+test=latency", "+test=stalls", "+test=stalls +seed=2",
                  "+test=hazards +part=1", "+test=hazards +part=2", "+test=hazards +part=3",
-                 "+test=resets", "+test=ring", "+test=queue_fill"]
+                 "+test=resets +segmenter_latency=0", "+test=ring", "+test=queue_fill +segmenter_latency=2"]
   },
   "spec": "doc/interface.rst",
   "model": "model/tda_model.py",
diff --git a/tb/tda_tb.sv b/tb/tda_tb.sv
index 2926df8..51cc298 100644
--- a/tb/tda_tb.sv
+++ b/tb/tda_tb.sv
@@ -832,10 +832,15 @@ module tda_tb;
             take_pixel(v, pix_sol[v], pix_gray[v], pix_label[v], pix_same_left[v],
                        pix_same_above[v], pix_interior[v], evt_busy[v][pix_label[v]]);
         end
-        // Base revision's transfer rule. The second ECO revision also takes an
-        // event while ready is low and fewer than eight are held.
+        // Room stays for two events after evt_ready falls, so an offer is
+        // transferred where evt_ready was high in this cycle or one of the two
+        // before. At latency 0 the base rule stays: an event that the design
+        // takes while evt_ready is low then shows as a fault.
         for (int v = 0; v < 2; v++) begin
-          xfer_flag[v] = evt_valid[v] && evt_ready[v];
+          if (segmenter_latency == 0)
+            xfer_flag[v] = evt_valid[v] && evt_ready[v];
+          else
+            xfer_flag[v] = evt_valid[v] && ready_history[v][2:0] != 3'b000;
           if (xfer_flag[v])
             take_event(v, evt_close[v], evt_a[v], evt_b[v], evt_busy[v], offer_tag[v]);
         end
@@ -3230,11 +3235,12 @@ module tda_tb;
     ring_trace = $test$plusargs("ring_trace");
     if (!$value$plusargs("seed=%d", seed))
       seed = 32'd1;
+    // Runs default to the registered segmenter that this revision is for
     if (!$value$plusargs("segmenter_latency=%d", segmenter_latency))
-      segmenter_latency = 0;
+      segmenter_latency = 2;
     if (segmenter_latency < 0 || segmenter_latency > 8) begin
       fail($sformatf("segmenter_latency %0d outside 0 to 8", segmenter_latency));
-      segmenter_latency = 0;
+      segmenter_latency = 2;
     end
     rng_state[RNG_TEST] = next_random(seed ^ 32'h9E37_79B9);
     rng_state[RNG_READY] = next_random(seed ^ 32'h7F4A_7C15);
