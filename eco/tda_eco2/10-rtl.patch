Event queue ready falls at six held events, acceptance stays at eight

diff --git a/rtl/tda_event_queue.sv b/rtl/tda_event_queue.sv
index dfcc22b..0d6bb31 100644
--- a/rtl/tda_event_queue.sv
+++ b/rtl/tda_event_queue.sv
@@ -38,7 +38,7 @@ module tda_event_queue
 
   // Held events at which evt_ready falls. The entries and the acceptance stay
   // at QUEUE_DEPTH when this limit is lowered.
-  localparam int READY_LIMIT = 8;
+  localparam int READY_LIMIT = 6;
 
   localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
   localparam int HELD_BITS    = $clog2(QUEUE_DEPTH + 1);
@@ -59,8 +59,8 @@ module tda_event_queue
   // Transfer and outcome
   // ---------------------------------------------------------------------------
 
-  // The segmenter's events are taken while room_q is high. In this revision it
-  // equals evt_ready, since READY_LIMIT equals QUEUE_DEPTH.
+  // The segmenter's events are taken while room_q is high, which stays up two
+  // entries after evt_ready has fallen, for a segmenter with registered outputs.
   logic                  transfer;
   logic                  normal;
   logic                  same_label;
