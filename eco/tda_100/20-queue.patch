Speed grade: event queue counts and ready chosen by the late push last

diff --git a/rtl/tda_event_queue.sv b/rtl/tda_event_queue.sv
index 0d6bb31..0f4a103 100644
--- a/rtl/tda_event_queue.sv
+++ b/rtl/tda_event_queue.sv
@@ -64,6 +64,8 @@
   logic                  transfer;
   logic                  normal;
   logic                  same_label;
+  logic [LABELS-1:0]     a_select;
+  logic [LABELS-1:0]     b_select;
   logic                  a_busy;
   logic                  b_busy;
   logic                  queue_event;
@@ -73,8 +75,19 @@
   assign transfer   = evt_valid && room_q;
   assign normal     = mode == MODE_NORMAL;
   assign same_label = evt_a == evt_b;
-  assign a_busy     = busy_q[evt_a];
-  assign b_busy     = busy_q[evt_b];
+
+  // Label decode
+  always_comb begin
+    for (int label = 0; label < LABELS; label++) begin
+      a_select[label] = evt_a == 4'(label);
+      b_select[label] = evt_b == 4'(label);
+    end
+  end
+
+  // The busy look-up is an AND-OR over the decoded label, not a 16:1 mux,
+  // because two levels of mux left too little of the input budget for the push
+  assign a_busy = |(busy_q & a_select);
+  assign b_busy = |(busy_q & b_select);
 
   // A merge that names a busy A still queues the clear of B
   assign queue_event   = evt_close ? !a_busy : !same_label && !b_busy;
@@ -105,14 +118,14 @@
   logic [LABELS-1:0]     busy_set;
   logic [LABELS-1:0]     busy_clear;
 
-  // Each bit is set from its own busy value, not through the label mux,
+  // Each bit is set from its own busy value, not through the label look-up,
   // because the event fields arrive late from the segmenter
   always_comb begin
     for (int label = 0; label < LABELS; label++) begin
       if (evt_close) begin
-        busy_set[label] = transfer && normal && !busy_q[label] && evt_a == 4'(label);
+        busy_set[label] = transfer && normal && !busy_q[label] && a_select[label];
       end else begin
-        busy_set[label] = transfer && normal && !busy_q[label] && evt_b == 4'(label) && !same_label;
+        busy_set[label] = transfer && normal && !busy_q[label] && b_select[label] && !same_label;
       end
       busy_clear[label] = free_valid && free_label == 4'(label);
     end
@@ -195,28 +208,48 @@
   // ---------------------------------------------------------------------------
 
   logic [HELD_BITS-1:0]  held_kept;
+  logic [HELD_BITS-1:0]  held_pushed;
   logic [HELD_BITS-1:0]  held_next;
   logic [HELD_BITS-1:0]  mature_next;
+  logic                  empty_next;
+  logic                  ready_kept;
+  logic                  ready_pushed;
   logic                  ready_next;
+  logic                  room_kept;
+  logic                  room_pushed;
   logic                  room_next;
 
   assign held_kept   = held - HELD_BITS'(take);
-  assign held_next   = held_kept + HELD_BITS'(push);
+  assign held_pushed = held_kept + 1'b1;
   assign mature_next = mature + HELD_BITS'(released) - HELD_BITS'(take);
 
-  // Both limits are compared before the late push decides between them
+  // Limits for both outcomes of the push, from registered state and the pop
   always_comb begin
-    ready_next = 1'b0;
-    room_next  = 1'b0;
+    ready_kept   = 1'b0;
+    ready_pushed = 1'b0;
+    room_kept    = 1'b0;
+    room_pushed  = 1'b0;
     if (mode == MODE_DISCARD) begin
-      ready_next = 1'b1;
-      room_next  = 1'b1;
+      ready_kept   = 1'b1;
+      ready_pushed = 1'b1;
+      room_kept    = 1'b1;
+      room_pushed  = 1'b1;
     end else if (mode == MODE_NORMAL) begin
-      ready_next = push ? held_kept < HELD_BITS'(READY_LIMIT - 1) : held_kept < HELD_BITS'(READY_LIMIT);
-      room_next  = push ? held_kept < HELD_BITS'(QUEUE_DEPTH - 1) : held_kept < HELD_BITS'(QUEUE_DEPTH);
+      ready_kept   = held_kept < HELD_BITS'(READY_LIMIT);
+      ready_pushed = held_kept < HELD_BITS'(READY_LIMIT - 1);
+      room_kept    = held_kept < HELD_BITS'(QUEUE_DEPTH);
+      room_pushed  = held_kept < HELD_BITS'(QUEUE_DEPTH - 1);
     end
   end
 
+  // The late push only selects between the two outcomes. The next ready must
+  // still come from this cycle's labels, since a registered busy test would
+  // let a ninth event in from a segmenter that sees ready two cycles late.
+  assign held_next  = push ? held_pushed : held_kept;
+  assign empty_next = push ? held_pushed == '0 : held_kept == '0;
+  assign ready_next = push ? ready_pushed : ready_kept;
+  assign room_next  = push ? room_pushed : room_kept;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       held       <= '0;
@@ -231,7 +264,7 @@
       held       <= held_next;
       mature     <= mature_next;
       head_valid <= mature_next != '0;
-      empty      <= held_next == '0;
+      empty      <= empty_next;
       ready_q    <= ready_next;
       room_q     <= room_next;
       discarded  <= discard_pulse;
