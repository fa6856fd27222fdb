SATURATED register at 0x04, sticky per view beside the status counters, and VERSION 0x0101

--- a/rtl/tda_pkg.sv
+++ b/rtl/tda_pkg.sv
@@ -40,7 +40,7 @@
 
   // Ring
   localparam logic [7:0]  RING_ADDRESS = 8'h2A;
-  localparam logic [15:0] VERSION      = 16'h0100;
+  localparam logic [15:0] VERSION      = 16'h0101;
   localparam int          STATUS_COUNTERS = 6;
 
   // Descriptor header marker
--- a/rtl/tda_descriptor.sv
+++ b/rtl/tda_descriptor.sv
@@ -26,7 +26,8 @@
 
   // Clock gate request and status events
   output logic                             active,
-  output logic [1:0]                       described
+  output logic [1:0]                       described,
+  output logic                             header_saturated
 );
 
   localparam int FRACTIONS    = 59;
@@ -846,6 +847,12 @@
   assign header = {MARKER, pass_view, 3'b000, pass_label, pass_count, 1'b0,
                    (pass_count == '1), pair_saturated, lbp_saturated, head_sequence, 16'h0000};
 
+  // Header bit 24 or 25 for the status flags. Both bits hold from the end of
+  // the pass until the next grant, which the pending header keeps at least
+  // nine cycles away, so they still belong to the descriptor when the status
+  // counter counts its registered pulse two edges after the end.
+  assign header_saturated = lbp_saturated | pair_saturated;
+
   assign limited_count0  = (lane_count[0] > PAIR_BITS'(20'hFFFFF)) ? 20'hFFFFF : lane_count[0][19:0];
   assign limited_count90 = (lane_count[1] > PAIR_BITS'(20'hFFFFF)) ? 20'hFFFFF : lane_count[1][19:0];
 
--- a/rtl/tda_status.sv
+++ b/rtl/tda_status.sv
@@ -16,16 +16,18 @@
   output logic [1:0]                          enable,
   output logic [15:0]                         min_count,
 
-  // Snapshot handshake
+  // Snapshot handshake: the counters, then the two saturated flags
   input  logic                                snapshot_toggle,
   output logic                                snapshot_ack,
-  output logic [2*STATUS_COUNTERS-1:0][15:0]  snapshot_data,
+  output logic [32*STATUS_COUNTERS+1:0]       snapshot_data,
 
   // Events of each view: busy pixel, discard, small close, descriptor, line error, taken off
-  input  logic [1:0][STATUS_COUNTERS-1:0]     events
+  input  logic [1:0][STATUS_COUNTERS-1:0]     events,
+  input  logic                                header_saturated
 );
 
-  localparam int COUNTERS = 2 * STATUS_COUNTERS;
+  localparam int COUNTERS  = 2 * STATUS_COUNTERS;
+  localparam int DESCRIBED = 3;
 
   // ---------------------------------------------------------------------------
   // Ring reset and toggles into clk
@@ -126,6 +128,7 @@
 
   logic [COUNTERS-1:0]            event_seen;
   logic [COUNTERS-1:0][15:0]      count;
+  logic [1:0]                     saturated;
 
   // Events are registered first because they come from across the block
   always_ff @(posedge clk or negedge rst_n) begin
@@ -152,9 +155,32 @@
       end
 
       if (take_snapshot) begin
-        snapshot_data <= count;
+        snapshot_data <= {saturated, count};
       end
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // Saturated flags
+  // ---------------------------------------------------------------------------
+
+  logic [1:0] saturated_set;
+
+  // Set with the count of a descriptor whose header has bit 24 or 25 set
+  for (genvar v = 0; v < 2; v++) begin : g_saturated
+    assign saturated_set[v] = event_seen[v * STATUS_COUNTERS + DESCRIBED] & header_saturated;
+  end
+
+  // Cleared and copied with the counters, so a descriptor counted at the
+  // snapshot's edge sets its flag in the new period
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      saturated <= '0;
+    end else if (take_snapshot) begin
+      saturated <= saturated_set;
+    end else begin
+      saturated <= saturated | saturated_set;
+    end
+  end
+
 endmodule
--- a/rtl/tda_ring.sv
+++ b/rtl/tda_ring.sv
@@ -17,10 +17,10 @@
   output logic [17:0]                         control_word,
   input  logic                                control_ack,
 
-  // Snapshot of the status counters
+  // Snapshot of the status counters and the saturated flags
   output logic                                snapshot_toggle,
   input  logic                                snapshot_ack,
-  input  logic [2*STATUS_COUNTERS-1:0][15:0]  snapshot_data
+  input  logic [32*STATUS_COUNTERS+1:0]       snapshot_data
 );
 
   // Register addresses
@@ -28,6 +28,7 @@
   localparam logic [6:0] MIN_COUNT = 7'h01;
   localparam logic [6:0] SNAPSHOT  = 7'h02;
   localparam logic [6:0] REVISION  = 7'h03;
+  localparam logic [6:0] SATURATED = 7'h04;
 
   // Reset values
   localparam logic [1:0]  ENABLE_RESET    = 2'b11;
@@ -127,7 +128,7 @@
     counter_value = '0;
     for (int i = 0; i < 2 * STATUS_COUNTERS; i++) begin
       if (counter_index == 4'(i)) begin
-        counter_value = snapshot_data[i];
+        counter_value = snapshot_data[16*i +: 16];
       end
     end
   end
@@ -141,6 +142,11 @@
       MIN_COUNT: read_value = min_count;
       SNAPSHOT:  read_value = {15'd0, snapshot_done};
       REVISION:  read_value = VERSION;
+      SATURATED: begin
+        if (snapshot_done) begin
+          read_value = {14'd0, snapshot_data[32*STATUS_COUNTERS +: 2]};
+        end
+      end
       default: begin
         if (counter_address && snapshot_done) begin
           read_value = counter_value;
--- a/rtl/tda.sv
+++ b/rtl/tda.sv
@@ -177,6 +177,7 @@
   logic [1:0][STATUS_COUNTERS-1:0]  status_events;
   logic [1:0]                       small_close;
   logic [1:0]                       described;
+  logic                             header_saturated;
 
   logic [1:0]                       evt_valid;
   logic [1:0]                       evt_close;
@@ -704,20 +705,21 @@
   );
 
   tda_descriptor u_descriptor (
-    .clk           (descriptor_clk),
-    .rst_n         (core_rst_n),
-    .close_request (close_request),
-    .close_label   (close_label),
-    .close_count   (close_count),
-    .close_grant   (close_grant),
-    .word_valid    (word_valid),
-    .word_data     (word_data),
-    .beat_valid    (beat_valid),
-    .beat_last     (beat_last),
-    .beat_data     (beat_data),
-    .beat_ready    (beat_ready),
-    .active        (descriptor_active),
-    .described     (described)
+    .clk              (descriptor_clk),
+    .rst_n            (core_rst_n),
+    .close_request    (close_request),
+    .close_label      (close_label),
+    .close_count      (close_count),
+    .close_grant      (close_grant),
+    .word_valid       (word_valid),
+    .word_data        (word_data),
+    .beat_valid       (beat_valid),
+    .beat_last        (beat_last),
+    .beat_data        (beat_data),
+    .beat_ready       (beat_ready),
+    .active           (descriptor_active),
+    .described        (described),
+    .header_saturated (header_saturated)
   );
 
   tda_desc_out u_desc_out (
@@ -742,7 +744,7 @@
   logic                               control_ack;
   logic                               snapshot_toggle;
   logic                               snapshot_ack;
-  logic [2*STATUS_COUNTERS-1:0][15:0] snapshot_data;
+  logic [32*STATUS_COUNTERS+1:0]      snapshot_data;
 
   tda_ring u_ring (
     .ring_clk        (ring_clk),
@@ -760,18 +762,19 @@
   );
 
   tda_status u_status (
-    .clk             (clk),
-    .rst_n           (core_rst_n),
-    .ring_rst_n      (ring_side_rst_n),
-    .control_toggle  (control_toggle),
-    .control_word    (control_word),
-    .control_ack     (control_ack),
-    .enable          (enable),
-    .min_count       (min_count),
-    .snapshot_toggle (snapshot_toggle),
-    .snapshot_ack    (snapshot_ack),
-    .snapshot_data   (snapshot_data),
-    .events          (status_events)
+    .clk              (clk),
+    .rst_n            (core_rst_n),
+    .ring_rst_n       (ring_side_rst_n),
+    .control_toggle   (control_toggle),
+    .control_word     (control_word),
+    .control_ack      (control_ack),
+    .enable           (enable),
+    .min_count        (min_count),
+    .snapshot_toggle  (snapshot_toggle),
+    .snapshot_ack     (snapshot_ack),
+    .snapshot_data    (snapshot_data),
+    .events           (status_events),
+    .header_saturated (header_saturated)
   );
 
 endmodule
