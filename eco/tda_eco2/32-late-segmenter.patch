Testbench run of the second revision: a late segmenter at clk resets and bank clears

diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -32,13 +32,14 @@
   "bench": {
     "top": "tda_tb",
     "files": ["tb/tda_tb_pkg.sv", "tb/tda_tb.sv"],
-    "inc": [],
+    "inc": ["tb"],
     "data": ["tests/cases"],
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": ["+test=workload", "+test=latency", "+test=stalls", "+test=stalls +seed=2",
                  "+test=hazards +part=1", "+test=hazards +part=2", "+test=hazards +part=3",
-                 "+test=resets +segmenter_latency=0", "+test=ring", "+test=queue_fill +segmenter_latency=2"]
+                 "+test=resets +segmenter_latency=0", "+test=ring", "+test=queue_fill +segmenter_latency=2",
+                 "+test=late_segmenter"]
   },
   "spec": "doc/interface.rst",
   "model": "model/tda_model.py",
diff --git a/tb/tda_tb.sv b/tb/tda_tb.sv
--- a/tb/tda_tb.sv
+++ b/tb/tda_tb.sv
@@ -3144,6 +3144,8 @@
     snapshot_check();
   endtask
 
+  `include "tda_tb_late_segmenter.svh"
+
   // ===========================================================================
   // Start
   // ===========================================================================
@@ -3264,6 +3266,7 @@
       "hazards":  limit_cycles = (test_part == 2) ? 200000 : 120000;
       "resets":   limit_cycles = 260000;
       "ring":     limit_cycles = 160000;
+      "late_segmenter": limit_cycles = 120000;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_bench();
@@ -3293,6 +3296,7 @@
           "hazards":  test_hazards();
           "resets":   test_resets();
           "ring":     test_ring();
+          "late_segmenter": test_late_segmenter();
           default: ;
         endcase
         finish_bench();
diff --git a/tb/tda_tb_late_segmenter.svh b/tb/tda_tb_late_segmenter.svh
new file mode 100644
--- /dev/null
+++ b/tb/tda_tb_late_segmenter.svh
@@ -0,0 +1,418 @@
+// -----------------------------------------------------------------------------
+// tda_tb_late_segmenter.svh: late segmenter at clk resets and bank clears
+// -----------------------------------------------------------------------------
+
+  // ===========================================================================
+  // Late segmenter
+  // ===========================================================================
+
+  // This source stands in for the event driver in test=late_segmenter. It
+  // offers an event where it saw evt_ready high two edges earlier and learns
+  // the outcome from the monitor's transfer rule. An offer that was not
+  // transferred is offered again once evt_ready is back, as the integration
+  // notes ask after a reset or a bank clear. The segmenter is not reset by
+  // rst_n, so it keeps offering into the reset.
+  typedef struct packed {
+    logic       close;
+    logic [3:0] a;
+    logic [3:0] b;
+  } late_event_t;
+
+  late_event_t late_requests [2][$];
+  late_event_t late_retries [2][$];
+  late_event_t late_sent [2];
+  bit          late_offered [2];
+  bit          late_active = 1'b0;
+  bit          late_gate [2];
+  bit          late_eager [2];
+  longint      late_offer_edges [2][$];
+  bit          late_offer_taken [2][$];
+
+  // Checks of this run beyond the monitor
+  bit          late_reset_check = 1'b0;
+  bit          late_window [2];
+  int          late_window_size [2];
+  int          late_held_max [2];
+  longint      late_window_end;
+  bit          late_clear_watch [2];
+  longint      late_clear_edge [2];
+  bit          late_clear_covered [-4:2];
+
+  function automatic int late_freed(late_event_t item);
+    return item.close ? int'(item.a) : int'(item.b);
+  endfunction
+
+  // Outcome of the offer at this edge, from the monitor's xfer_flag
+  always @(posedge clk) begin
+    #0.1;
+    if (late_active) begin
+      for (int v = 0; v < 2; v++) begin
+        if (late_offered[v]) begin
+          late_offer_taken[v].push_back(xfer_flag[v]);
+          if (!xfer_flag[v])
+            late_retries[v].push_back(late_sent[v]);
+          late_offered[v] = 1'b0;
+        end
+        evt_valid[v] = 1'b0;
+      end
+    end
+  end
+
+  // Offer for the next edge
+  always @(negedge clk) begin
+    late_event_t item;
+    bit          from_retries;
+    #0.1;
+    if (late_active) begin
+      for (int v = 0; v < 2; v++) begin
+        if (!late_gate[v] || !(ready_history[v][1] || late_eager[v]))
+          continue;
+        from_retries = late_retries[v].size() > 0;
+        if (from_retries)
+          item = late_retries[v][0];
+        else if (late_requests[v].size() > 0)
+          item = late_requests[v][0];
+        else
+          continue;
+        if (!label_free(v, late_freed(item)) || (!item.close && !label_free(v, int'(item.a))))
+          continue;
+        if (from_retries)
+          void'(late_retries[v].pop_front());
+        else
+          void'(late_requests[v].pop_front());
+        if (!ready_history[v][1])
+          late_eager[v] = 1'b0;
+        evt_valid[v] = 1'b1;
+        evt_close[v] = item.close;
+        evt_a[v] = item.a;
+        evt_b[v] = item.b;
+        late_sent[v] = item;
+        late_offered[v] = 1'b1;
+        late_offer_edges[v].push_back(cycle);
+        offer_tag[v] = 0;
+      end
+    end
+  end
+
+  // No output may be high in a reset that the run asserts itself
+  always @(posedge clk) begin
+    if (late_active && late_reset_check && checking && !finished && rst_n === 1'b0) begin
+      for (int v = 0; v < 2; v++)
+        if (evt_ready[v] !== 1'b0 || evt_busy[v] !== 16'h0)
+          fail($sformatf("%s evt_ready %b, evt_busy %h at the edge %0d cycles into the clk reset",
+                         view_name(v), evt_ready[v], evt_busy[v], reset_edges));
+      if (desc_valid !== 1'b0)
+        fail($sformatf("desc_valid is %b in the clk reset", desc_valid));
+    end
+  end
+
+  // evt_ready as the held events give it. In a window the lead merge runs, so
+  // the held events are the busy labels less one. No event starts in the window.
+  always @(negedge clk) begin
+    int  held;
+    bit  expected;
+    if (late_active && (!rst_n || in_clk_reset)) begin
+      late_window[0] = 1'b0;
+      late_window[1] = 1'b0;
+    end
+    if (late_active && checking && !finished && rst_n && !in_clk_reset) begin
+      for (int v = 0; v < 2; v++) begin
+        if (late_clear_watch[v] && evt_ready[v] === 1'b0) begin
+          late_clear_edge[v] = cycle;
+          late_clear_watch[v] = 1'b0;
+        end
+        if (!late_window[v])
+          continue;
+        if (cycle > late_window_end) begin
+          late_window[v] = 1'b0;
+          continue;
+        end
+        if (pending[v].size() < late_window_size[v]
+            || (pending[v].size() > 0 && pending[v][0].label == 4'd15 && evt_busy[v][15] !== 1'b1)) begin
+          stimulus_fault($sformatf("%s lead merge ended inside the window", view_name(v)));
+          late_window[v] = 1'b0;
+          continue;
+        end
+        late_window_size[v] = pending[v].size();
+        held = (pending[v].size() > 0) ? pending[v].size() - 1 : 0;
+        if (held > late_held_max[v])
+          late_held_max[v] = held;
+        expected = held < 6;
+        if (evt_ready[v] !== expected)
+          fail($sformatf("%s evt_ready is %b with %0d events held, specified %b",
+                         view_name(v), evt_ready[v], held, expected));
+      end
+    end
+  end
+
+  // ===========================================================================
+  // Steps of the run
+  // ===========================================================================
+
+  function automatic bit late_view_idle(int v);
+    if (late_requests[v].size() != 0 || late_retries[v].size() != 0 || late_offered[v])
+      return 1'b0;
+    if (pending[v].size() != 0 || cstate[v] != CS_SOLS)
+      return 1'b0;
+    for (int label = 0; label < 16; label++)
+      if (!label_free(v, label))
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  task automatic late_wait_idle(int limit = 6000);
+    longint start;
+    start = cycle;
+    while (!(late_view_idle(0) && late_view_idle(1)) && cycle - start < limit)
+      @(negedge clk);
+    if (!(late_view_idle(0) && late_view_idle(1)))
+      fail($sformatf("late segmenter did not drain: %0d/%0d to offer, %0d/%0d busy",
+                     late_requests[0].size() + late_retries[0].size(),
+                     late_requests[1].size() + late_retries[1].size(),
+                     pending[0].size(), pending[1].size()));
+    wait_cycles(4);
+  endtask
+
+  task automatic late_wait_on(int limit = 3000);
+    longint start;
+    start = cycle;
+    while (!(cstate[0] == CS_SOLS && cstate[1] == CS_SOLS) && cycle - start < limit)
+      @(negedge clk);
+    if (!(cstate[0] == CS_SOLS && cstate[1] == CS_SOLS))
+      fail("views did not come back after the clear");
+  endtask
+
+  function automatic void late_clear_records();
+    for (int v = 0; v < 2; v++) begin
+      late_offer_edges[v].delete();
+      late_offer_taken[v].delete();
+    end
+  endfunction
+
+  function automatic int late_taken(int v);
+    int count;
+    count = 0;
+    for (int i = 0; i < late_offer_taken[v].size(); i++)
+      if (late_offer_taken[v][i])
+        count++;
+    return count;
+  endfunction
+
+  function automatic int late_taken_before(int v, longint limit_edge);
+    int count;
+    count = 0;
+    for (int i = 0; i < late_offer_taken[v].size(); i++)
+      if (late_offer_taken[v][i] && late_offer_edges[v][i] < limit_edge)
+        count++;
+    return count;
+  endfunction
+
+  // A lead merge, then closes of labels 0 up in consecutive cycles until held
+  // events are held. With a reset, rst_n falls offset cycles from the edge of
+  // the last offer, at one of two points in the cycle.
+  task automatic late_fill(int held, bit with_reset, int offset, bit eager);
+    longint first;
+    longint last;
+    longint reset_edge;
+    int     count;
+
+    late_wait_idle();
+
+    // Lead merge, which runs past the end of the window
+    for (int v = 0; v < 2; v++) begin
+      late_requests[v].push_back('{1'b0, 4'd14, 4'd15});
+      late_window[v] = 1'b1;
+      late_window_size[v] = 0;
+      late_held_max[v] = 0;
+      late_gate[v] = 1'b1;
+    end
+    late_window_end = cycle + 60;
+    wait_cycles(40);
+    late_clear_records();
+
+    // Closes, and one more that ignores evt_ready
+    count = eager ? held + 1 : held;
+    for (int v = 0; v < 2; v++) begin
+      for (int label = 0; label < count; label++)
+        late_requests[v].push_back('{1'b1, 4'(label), 4'd0});
+      late_eager[v] = eager;
+    end
+    first = cycle;
+    last = first + held - 1;
+    reset_edge = with_reset ? last + offset : first + count;
+
+    if (with_reset) begin
+      while (cycle < reset_edge)
+        @(negedge clk);
+      if (offset % 2 == 0)
+        #2.1;
+      else
+        #(period_ns / 2.0 - 0.6);
+      rst_n = 1'b0;
+      #400.0;
+      rst_n = 1'b1;
+      late_wait_on();
+    end else begin
+      while (cycle <= late_window_end)
+        @(negedge clk);
+      for (int v = 0; v < 2; v++)
+        if (late_held_max[v] != held)
+          stimulus_fault($sformatf("%s reached %0d held events, not %0d", view_name(v),
+                                   late_held_max[v], held));
+    end
+
+    // Up to two edges into a reset the fill's offers come in consecutive cycles
+    for (int v = 0; v < 2; v++)
+      for (int i = 0; i < late_offer_edges[v].size() && i < count; i++)
+        if (late_offer_edges[v][i] < reset_edge + 2 && late_offer_edges[v][i] != first + i)
+          stimulus_fault($sformatf("%s offer %0d of the fill at edge %0d, not %0d", view_name(v),
+                                   i, late_offer_edges[v][i], first + i));
+    if (with_reset)
+      $display("BENCH late_segmenter: %0d held, clk reset at edge %0d from the last offer: %0d of %0d offers taken",
+               held, offset, late_taken(0), late_offer_taken[0].size());
+    else if (eager)
+      $display("BENCH late_segmenter: %0d held and one offer beyond, no reset: %0d of %0d offers taken",
+               held, late_taken(0), late_offer_taken[0].size());
+    else
+      $display("BENCH late_segmenter: %0d held, no reset: %0d of %0d offers taken",
+               held, late_taken(0), late_offer_taken[0].size());
+    late_wait_idle();
+  endtask
+
+  // Both views off, closes offered from start cycles after the clear's
+  // expected first low evt_ready, then both views enabled. Offers before that
+  // edge are taken while off; later ones are refused and offered again.
+  task automatic late_clear(int start, int count, inout int delay);
+    longint frame_end;
+    longint open_edge;
+    int     position;
+    int     first_position;
+    int     early;
+    int     refused;
+    first_position = 1000;
+
+    late_wait_idle();
+    late_clear_records();
+    ring_frame(8'h2A, 8'h80, 8'h00, 8'h00);
+    wait_cycles(40);
+    settle_control();
+
+    // The monitor takes an event with evt_valid and evt_ready, the rule of an
+    // off or clearing view
+    segmenter_latency = 0;
+    for (int v = 0; v < 2; v++) begin
+      late_gate[v] = 1'b0;
+      for (int label = 0; label < count; label++)
+        late_requests[v].push_back('{1'b1, 4'(label), 4'd0});
+    end
+
+    ring_frame(8'h2A, 8'h80, 8'h03, 8'h00);
+    frame_end = cycle;
+    settle_control();
+    for (int v = 0; v < 2; v++)
+      late_clear_watch[v] = 1'b1;
+    open_edge = frame_end + delay + start;
+    while (cycle < open_edge)
+      @(negedge clk);
+    late_gate[0] = 1'b1;
+    late_gate[1] = 1'b1;
+
+    while ((late_clear_watch[0] || late_clear_watch[1]) && cycle - frame_end < 2000)
+      @(negedge clk);
+    if (late_clear_watch[0] || late_clear_watch[1])
+      fail("evt_ready did not fall after the enable");
+    late_wait_on();
+    segmenter_latency = 2;
+    late_wait_idle();
+
+    // The control word crosses to clk in a handshake that repeats on its own,
+    // so the clear's first low evt_ready comes a varying number of cycles
+    // after the frame (at 10 ns, 3 or 13). Both views take the same word. The
+    // next clear expects the delay that this one showed.
+    if (late_clear_edge[1] != late_clear_edge[0])
+      stimulus_fault($sformatf("the views' clears began at edges %0d and %0d",
+                               late_clear_edge[0], late_clear_edge[1]));
+    if (delay >= 0 && late_clear_edge[0] - frame_end != delay)
+      $display("BENCH late_segmenter: clear began %0d cycles after the enable frame, %0d expected",
+               late_clear_edge[0] - frame_end, delay);
+    delay = int'(late_clear_edge[0] - frame_end);
+    // Offers of the first round against the clear's first low evt_ready
+    early = 0;
+    refused = 0;
+    for (int i = 0; i < late_offer_edges[0].size(); i++) begin
+      position = int'(late_offer_edges[0][i] - late_clear_edge[0]);
+      if (position > 2)
+        continue;
+      if (position >= -4)
+        late_clear_covered[position] = 1'b1;
+      if (position < 0)
+        early++;
+      else
+        refused++;
+      if (first_position > position)
+        first_position = position;
+    end
+    if (early + refused == 0)
+      $display("BENCH late_segmenter: clear, no offer up to edge 2 of the first low evt_ready");
+    else
+      $display("BENCH late_segmenter: clear, %0d offers from edge %0d of the first low evt_ready, %0d taken while off, %0d at edge 0 or later offered again",
+               early + refused, first_position, late_taken_before(0, late_clear_edge[0]), refused);
+    snapshot_check();
+  endtask
+
+  // ===========================================================================
+  // Late segmenter: clk resets and bank clears around the last offers
+  // ===========================================================================
+
+  task automatic test_late_segmenter();
+    int delay;
+    int attempts;
+    late_active = 1'b0;
+    late_reset_check = 1'b0;
+    late_window_end = 0;
+    for (int v = 0; v < 2; v++) begin
+      late_requests[v].delete();
+      late_retries[v].delete();
+      late_offered[v] = 1'b0;
+      late_gate[v] = 1'b0;
+      late_eager[v] = 1'b0;
+      late_window[v] = 1'b0;
+      late_window_size[v] = 0;
+      late_clear_watch[v] = 1'b0;
+      late_clear_edge[v] = 0;
+    end
+    for (int position = -4; position <= 2; position++)
+      late_clear_covered[position] = 1'b0;
+    late_clear_records();
+    segmenter_latency = 2;
+
+    start_after_reset();
+    late_wait_on();
+    late_active = 1'b1;
+    late_reset_check = 1'b1;
+
+    step("late_segmenter: clk reset around the last offers");
+    for (int held = 6; held <= 8; held++) begin
+      for (int offset = -4; offset <= 3; offset++)
+        late_fill(held, 1'b1, offset, 1'b0);
+      late_fill(held, 1'b0, 0, held == 8);
+      snapshot_check();
+    end
+
+    step("late_segmenter: bank clear after an enable");
+    delay = -1;
+    late_clear(0, 20, delay);
+    for (int start = -4; start <= 1; start++)
+      late_clear(start, 3, delay);
+    // Positions that a changed delay left out are tried again
+    attempts = 0;
+    for (int position = -3; position <= 1; position++)
+      while (!late_clear_covered[position] && attempts < 24) begin
+        late_clear(position, 3, delay);
+        attempts++;
+      end
+    for (int position = -3; position <= 1; position++)
+      if (!late_clear_covered[position])
+        stimulus_fault($sformatf("no offer %0d cycles from the clear's first low evt_ready", position));
+    late_active = 1'b0;
+  endtask
