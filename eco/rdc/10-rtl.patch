Reset-domain crossings: a third stage on the control request, snapshot copies free of the clk reset, and a ring that clears SNAPSHOT bit 0 while the clk side is not armed

diff --git a/rtl/tda.sv b/rtl/tda.sv
index 7a9c5ef..8b90234 100644
--- a/rtl/tda.sv
+++ b/rtl/tda.sv
@@ -743,6 +743,7 @@ module tda
   logic                               snapshot_toggle;
   logic                               snapshot_ack;
   logic [2*STATUS_COUNTERS-1:0][15:0] snapshot_data;
+  logic                               snapshot_armed;
 
   tda_ring u_ring (
     .ring_clk        (ring_clk),
@@ -756,7 +757,8 @@ module tda
     .control_ack     (control_ack),
     .snapshot_toggle (snapshot_toggle),
     .snapshot_ack    (snapshot_ack),
-    .snapshot_data   (snapshot_data)
+    .snapshot_data   (snapshot_data),
+    .snapshot_armed  (snapshot_armed)
   );
 
   tda_status u_status (
@@ -771,6 +773,7 @@ module tda
     .snapshot_toggle (snapshot_toggle),
     .snapshot_ack    (snapshot_ack),
     .snapshot_data   (snapshot_data),
+    .snapshot_armed  (snapshot_armed),
     .events          (status_events)
   );
 
diff --git a/rtl/tda_ring.sv b/rtl/tda_ring.sv
index 35658f6..9ba773d 100644
--- a/rtl/tda_ring.sv
+++ b/rtl/tda_ring.sv
@@ -20,7 +20,8 @@ module tda_ring
   // Snapshot of the status counters
   output logic                                snapshot_toggle,
   input  logic                                snapshot_ack,
-  input  logic [2*STATUS_COUNTERS-1:0][15:0]  snapshot_data
+  input  logic [2*STATUS_COUNTERS-1:0][15:0]  snapshot_data,
+  input  logic                                snapshot_armed
 );
 
   // Register addresses
@@ -132,8 +133,8 @@ module tda_ring
     end
   end
 
-  // The snapshot copies are read only once the handshake has completed, so
-  // they are stable here.
+  // The snapshot copies are read only once a snapshot has completed after
+  // the last clk reset, so they are stable here.
   always_comb begin
     read_value = '0;
     case (register_address)
@@ -205,9 +206,10 @@ module tda_ring
     end
   end
 
-  // The word has no reset and loads only with a toggle flip. A reset that
-  // changed it could do so under a capture already on its way in the clk
-  // domain. The first flip after a ring reset carries the reset values.
+  // The word has no reset and loads only with a toggle flip, once the clk
+  // side has taken the word before. A ring reset that meets a load can leave
+  // it mixed, but the clk side never takes the toggle change of that reset,
+  // and the first flip after the release carries the reset values.
   always_ff @(posedge ring_clk) begin
     if (control_send) begin
       control_word <= {min_count_next, enable_next};
@@ -219,6 +221,8 @@ module tda_ring
   // ---------------------------------------------------------------------------
 
   logic snapshot_ack_sync;
+  logic snapshot_ack_seen;
+  logic status_armed;
   logic snapshot_pending;
   logic snapshot_again;
 
@@ -229,9 +233,31 @@ module tda_ring
     .q     (snapshot_ack_sync)
   );
 
+  tda_sync u_status_armed_sync (
+    .clk   (ring_clk),
+    .rst_n (ring_rst_n),
+    .d     (snapshot_armed),
+    .q     (status_armed)
+  );
+
+  // A clk reset clears the ack and the armed flag at once. One more stage on
+  // the ack makes the reset visible here no later than the ack change it
+  // causes, even with one late resolution, so that change never completes a
+  // snapshot.
+  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
+    if (!ring_rst_n) begin
+      snapshot_ack_seen <= 1'b0;
+    end else begin
+      snapshot_ack_seen <= snapshot_ack_sync;
+    end
+  end
+
   // A request made while one is pending is sent after it, so the toggle never
   // moves twice before an ack. Completion compares the ack with the toggle
   // rather than waiting for an ack edge, because a clk reset clears the ack.
+  // While the clk side is not armed its ack adopts the toggle without a
+  // snapshot, so the copies are void, and a pending or new request is sent
+  // again once it is armed.
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
       snapshot_toggle  <= 1'b0;
@@ -239,14 +265,19 @@ module tda_ring
       snapshot_again   <= 1'b0;
       snapshot_done    <= 1'b0;
     end else if (snapshot_write) begin
+      snapshot_done    <= 1'b0;
+      snapshot_pending <= 1'b1;
+      if (snapshot_pending || !status_armed) begin
+        snapshot_again <= 1'b1;
+      end else begin
+        snapshot_toggle <= ~snapshot_toggle;
+      end
+    end else if (!status_armed) begin
       snapshot_done <= 1'b0;
       if (snapshot_pending) begin
         snapshot_again <= 1'b1;
-      end else begin
-        snapshot_toggle  <= ~snapshot_toggle;
-        snapshot_pending <= 1'b1;
       end
-    end else if (snapshot_pending && snapshot_ack_sync == snapshot_toggle) begin
+    end else if (snapshot_pending && snapshot_ack_seen == snapshot_toggle) begin
       if (snapshot_again) begin
         snapshot_toggle <= ~snapshot_toggle;
         snapshot_again  <= 1'b0;
diff --git a/rtl/tda_status.sv b/rtl/tda_status.sv
index 8720827..bf74c71 100644
--- a/rtl/tda_status.sv
+++ b/rtl/tda_status.sv
@@ -20,6 +20,7 @@ module tda_status
   input  logic                                snapshot_toggle,
   output logic                                snapshot_ack,
   output logic [2*STATUS_COUNTERS-1:0][15:0]  snapshot_data,
+  output logic                                snapshot_armed,
 
   // Events of each view: busy pixel, discard, small close, descriptor, line error, taken off
   input  logic [1:0][STATUS_COUNTERS-1:0]     events
@@ -36,8 +37,6 @@ module tda_status
   logic       control_request;
   logic       snapshot_request;
 
-  assign control_request = toggle_sync[0];
-
   tda_sync u_ring_reset_sync (
     .clk   (clk),
     .rst_n (rst_n),
@@ -54,15 +53,17 @@ module tda_status
     .q     (toggle_sync)
   );
 
-  // A ring reset clears the snapshot toggle at once. One more stage makes the
-  // reset visible here no later than the toggle change it causes, even with
-  // one late resolution, so that change is never taken for a request. The
-  // control toggle needs no such stage, because its word has no reset and a
-  // capture caused by the reset takes the word that was already sent.
+  // A ring reset clears both toggles at once. One more stage on each request
+  // makes the reset visible here no later than the toggle change it causes,
+  // even with one late resolution, so that change is never taken for a
+  // request. The control word that the same reset may leave mixed is
+  // therefore never captured.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      control_request  <= 1'b0;
       snapshot_request <= 1'b0;
     end else begin
+      control_request  <= toggle_sync[0];
       snapshot_request <= toggle_sync[1];
     end
   end
@@ -107,8 +108,9 @@ module tda_status
     end
   end
 
-  assign armed         = settle[4];
-  assign take_snapshot = ring_running & armed & (snapshot_request != snapshot_ack);
+  assign armed          = settle[4];
+  assign snapshot_armed = armed;
+  assign take_snapshot  = ring_running & armed & (snapshot_request != snapshot_ack);
 
   // The ack follows the request in every state. While the ring reset is seen
   // the request falls to the ring's reset toggle without a snapshot.
@@ -140,8 +142,7 @@ module tda_status
   // edge counts in the new period.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      count         <= '0;
-      snapshot_data <= '0;
+      count <= '0;
     end else begin
       for (int i = 0; i < COUNTERS; i++) begin
         if (take_snapshot) begin
@@ -150,10 +151,15 @@ module tda_status
           count[i] <= count[i] + 16'd1;
         end
       end
+    end
+  end
 
-      if (take_snapshot) begin
-        snapshot_data <= count;
-      end
+  // The copies have no reset, because the ring may be reading them when
+  // rst_n falls. The ring reads them only after a snapshot that followed the
+  // last clk reset.
+  always_ff @(posedge clk) begin
+    if (take_snapshot) begin
+      snapshot_data <= count;
     end
   end
 
