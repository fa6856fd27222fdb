Testbench of the third revision: SATURATED per view at snapshots, resets and a disable, and VERSION 0x0101

diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -39,7 +39,7 @@
     "plusargs": ["+test=workload", "+test=latency", "+test=stalls", "+test=stalls +seed=2",
                  "+test=hazards +part=1", "+test=hazards +part=2", "+test=hazards +part=3",
                  "+test=resets +segmenter_latency=0", "+test=ring", "+test=queue_fill +segmenter_latency=2",
-                 "+test=late_segmenter"]
+                 "+test=late_segmenter", "+test=saturated +segmenter_latency=0"]
   },
   "spec": "doc/interface.rst",
   "model": "model/tda_model.py",
diff --git a/tb/tda_tb.sv b/tb/tda_tb.sv
--- a/tb/tda_tb.sv
+++ b/tb/tda_tb.sv
@@ -360,6 +360,7 @@
     snap_known = 1'b0;
     snap_in_progress = 1'b0;
     snap_has_alternative = 1'b0;
+    saturated_clk_reset();
     // The clk copy of the control word converges to the ring's registers
     clk_control = ring_control;
     clk_min_count = ring_min_count;
@@ -754,6 +755,7 @@
       end
       sequence_out++;
       count_status(v, CT_DESC);
+      saturated_count(v, data);
     end
 
     received_beats[beat_index] = data;
@@ -892,6 +894,7 @@
   int          ring_release_edges;
 
   function automatic void ring_reset_state();
+    saturated_ring_reset();
     ring_control = 3;
     ring_min_count = 1;
     frame_position = -1;
@@ -929,7 +932,9 @@
     end else if (address == 2) begin
       mask = 16'hFFFE;
     end else if (address == 3) begin
-      value = 16'h0100;
+      value = 16'h0101;
+    end else if (address == 4) begin
+      saturated_value(value, mask, alternative, alt_value);
     end else if ((address >= 'h10 && address <= 'h15) || (address >= 'h18 && address <= 'h1D)) begin
       v = (address >= 'h18) ? 1 : 0;
       index = int'(address) - ((v == 1) ? 'h18 : 'h10);
@@ -947,6 +952,7 @@
   endfunction
 
   function automatic void request_snapshot();
+    saturated_snapshot();
     for (int v = 0; v < 2; v++)
       for (int i = 0; i < 6; i++) begin
         if (snap_has_alternative) begin
@@ -1501,7 +1507,7 @@
     ring_in_valid = 1'b0;
     ring_in_data = 8'(draw(RNG_RING, 256));
     ring_idle(2);
-    if (ring_domain && (replies != replies_before + 1 || last_reply != 16'h0100))
+    if (ring_domain && (replies != replies_before + 1 || last_reply != 16'h0101))
       fail($sformatf("VERSION read after the ring reset: %0d replies, last %04h",
                      replies - replies_before, last_reply));
     if (clk_domain && !(release_offered[0] && release_offered[1]))
@@ -3145,6 +3151,7 @@
   endtask
 
   `include "tda_tb_late_segmenter.svh"
+  `include "tda_tb_saturated.svh"
 
   // ===========================================================================
   // Start
@@ -3267,6 +3274,7 @@
       "resets":   limit_cycles = 260000;
       "ring":     limit_cycles = 160000;
       "late_segmenter": limit_cycles = 120000;
+      "saturated": limit_cycles = 600000;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_bench();
@@ -3297,6 +3305,7 @@
           "resets":   test_resets();
           "ring":     test_ring();
           "late_segmenter": test_late_segmenter();
+          "saturated": test_saturated();
           default: ;
         endcase
         finish_bench();
diff --git a/tb/tda_tb_saturated.svh b/tb/tda_tb_saturated.svh
new file mode 100644
--- /dev/null
+++ b/tb/tda_tb_saturated.svh
@@ -0,0 +1,489 @@
+// -----------------------------------------------------------------------------
+// tda_tb_saturated.svh: SATURATED register and VERSION of the third revision
+// -----------------------------------------------------------------------------
+
+  // ===========================================================================
+  // Scoreboard: saturated-bin flags
+  // ===========================================================================
+
+  // Flags since the last snapshot request, the copy that the register reads,
+  // and the headers behind both. A snapshot cut by a ring reset may or may
+  // not have been taken, so the copy after it has a second correct value.
+  logic [1:0]  saturated_live;
+  logic [1:0]  saturated_copy;
+  logic [1:0]  saturated_cut_copy;
+  bit          saturated_cut;
+  bit          saturated_cut_open;
+  logic [63:0] period_headers [2][$];
+  logic [63:0] copied_headers [2][$];
+
+  // The expected flag follows the model's header. The design's own header is
+  // kept, so that each snapshot's flag is also held to the headers it counted.
+  function automatic void saturated_count(int v, logic [63:0] header);
+    logic [63:0] counted;
+    counted = current_known ? current_beats[0] : header;
+    if (counted[25:24] != 2'b00)
+      saturated_live[v] = 1'b1;
+    period_headers[v].push_back(header);
+  endfunction
+
+  function automatic void saturated_snapshot();
+    if (saturated_cut) begin
+      saturated_cut_copy = saturated_cut_copy | saturated_live;
+      saturated_cut_open = 1'b1;
+    end else begin
+      saturated_cut_open = 1'b0;
+    end
+    saturated_cut = 1'b0;
+    saturated_copy = saturated_live;
+    saturated_live = 2'b00;
+    for (int v = 0; v < 2; v++) begin
+      copied_headers[v] = period_headers[v];
+      period_headers[v].delete();
+    end
+  endfunction
+
+  function automatic void saturated_clk_reset();
+    saturated_live = 2'b00;
+    saturated_copy = 2'b00;
+    saturated_cut = 1'b0;
+    saturated_cut_open = 1'b0;
+    for (int v = 0; v < 2; v++) begin
+      period_headers[v].delete();
+      copied_headers[v].delete();
+    end
+  endfunction
+
+  function automatic void saturated_ring_reset();
+    if (snap_in_progress) begin
+      saturated_cut = 1'b1;
+      saturated_cut_copy = saturated_copy;
+    end
+  endfunction
+
+  // A read during a snapshot gives 0, or the new copy if the snapshot has
+  // completed unseen. After either reset and before the next snapshot it gives
+  // 0, since SNAPSHOT bit 0 is 0 after a ring reset and rst_n clears the copies.
+  function automatic void saturated_value(output logic [15:0] value, output logic [15:0] mask,
+                                          output bit alternative, output logic [15:0] alt_value);
+    value = {14'd0, saturated_copy};
+    mask = 16'hFFFF;
+    alternative = 1'b0;
+    alt_value = '0;
+    if (snap_in_progress) begin
+      mask = '0;
+      alternative = !saturated_cut_open;
+    end else if (snap_known) begin
+      if (saturated_cut_open) begin
+        mask = '0;
+        alternative = 1'b1;
+        alt_value = {14'd0, saturated_cut_copy};
+      end
+    end else if (saturated_cut) begin
+      mask = '0;
+    end else begin
+      value = '0;
+    end
+  endfunction
+
+  // ===========================================================================
+  // Checks
+  // ===========================================================================
+
+  function automatic int flagged_headers(logic [63:0] headers [$]);
+    int count;
+    count = 0;
+    for (int i = 0; i < headers.size(); i++)
+      if (headers[i][25:24] != 2'b00)
+        count++;
+    return count;
+  endfunction
+
+  // Header of the label's last descriptor counted since the last snapshot
+  function automatic void expect_header(int v, int label, logic [1:0] bits);
+    for (int i = period_headers[v].size() - 1; i >= 0; i--)
+      if (period_headers[v][i][51:48] == 4'(label)) begin
+        $display("BENCH saturated: %s label %0d header %016h, bits 25:24 %02b", view_name(v), label,
+                 period_headers[v][i], period_headers[v][i][25:24]);
+        if (period_headers[v][i][25:24] != bits)
+          fail($sformatf("%s label %0d header bits 25:24 are %02b, expected %02b", view_name(v), label,
+                         period_headers[v][i][25:24], bits));
+        return;
+      end
+    fail($sformatf("no %s descriptor of label %0d was counted since the last snapshot", view_name(v), label));
+  endfunction
+
+  // SATURATED and both descriptor counters of the completed snapshot, against
+  // the test's figure and the headers of the descriptors that it counted
+  task automatic saturated_read_check(logic [1:0] expected);
+    logic [15:0] value;
+    logic [15:0] descriptors [2];
+    int          flagged [2];
+    ring_read('h04, value);
+    ring_read('h13, descriptors[0]);
+    ring_read('h1B, descriptors[1]);
+    for (int v = 0; v < 2; v++) begin
+      flagged[v] = flagged_headers(copied_headers[v]);
+      if (descriptors[v] != 16'(copied_headers[v].size()))
+        fail($sformatf("%s descriptor counter read %0d, but %0d headers were counted in the snapshot period",
+                       view_name(v), descriptors[v], copied_headers[v].size()));
+      if (value[v] != (flagged[v] != 0))
+        fail($sformatf("SATURATED bit %0d read %0b, but %0d of the %0d %s headers counted in the snapshot period had bit 24 or 25 set",
+                       v, value[v], flagged[v], copied_headers[v].size(), view_name(v)));
+      if (expected[v] != (flagged[v] != 0))
+        stimulus_fault($sformatf("%0d %s headers with bit 24 or 25 in the snapshot period, the test expects SATURATED bit %0d at %0b",
+                                 flagged[v], view_name(v), v, expected[v]));
+    end
+    if (value != {14'd0, expected})
+      fail($sformatf("SATURATED read %04h, expected %04h", value, expected));
+    $display("BENCH saturated: SATURATED %04h, front %0d descriptors (%0d flagged), rear %0d (%0d flagged)",
+             value, descriptors[0], flagged[0], descriptors[1], flagged[1]);
+  endtask
+
+  task automatic saturated_check(logic [1:0] expected);
+    snapshot_check();
+    saturated_read_check(expected);
+  endtask
+
+  function automatic logic [1:0] saturated_bits(int v, int label);
+    logic [1:0] bits;
+    bits = 2'b00;
+    for (int i = 0; i < 64; i++) begin
+      if (hist[v][label][0][i] == BIN_MAX)
+        bits[0] = 1'b1;
+      if (hist[v][label][1][i] == BIN_MAX || hist[v][label][2][i] == BIN_MAX)
+        bits[1] = 1'b1;
+    end
+    return bits;
+  endfunction
+
+  // ===========================================================================
+  // Stimulus
+  // ===========================================================================
+
+  // Bins that a label fills, as header bits 25 and 24. A pair label has
+  // interior flags at eight columns, so that N stays near 540, and an empty
+  // pair label has none, so that N stays 0.
+  localparam int KIND_LBP        = 1;
+  localparam int KIND_PAIR       = 2;
+  localparam int KIND_BOTH       = 3;
+  localparam int KIND_PAIR_EMPTY = 6;
+
+  int     filling_label [2];
+  int     filling_kind [2];
+  longint filling_start;
+
+  function automatic void fill_pattern(int v, int label, int kind);
+    pattern_auto(v);
+    case (kind)
+      KIND_LBP:  pattern_fill(v, 0, 1023, label, GM_FLAT, 8'h90, 0, PF_INTERIOR);
+      KIND_BOTH: pattern_fill(v, 0, 1023, label, GM_FLAT, 8'h90, 0, PF_INTERIOR | PF_LEFT | PF_ABOVE);
+      default:   pattern_fill(v, 0, 1023, label, GM_FLAT, 8'h90, 0, PF_LEFT | PF_ABOVE);
+    endcase
+    if (kind == KIND_PAIR)
+      pattern_fill(v, 500, 507, label, GM_FLAT, 8'h90, 0, PF_INTERIOR | PF_LEFT | PF_ABOVE);
+  endfunction
+
+  // 67 lines in all: two fill the window, and 65 of 1,022 codes each pass 65,535
+  task automatic saturation_wait();
+    wait (lines_started[1] >= filling_start + 66);
+  endtask
+
+  // Called once the next line has started, when the last line has been counted
+  function automatic void saturation_check(int labels [2], int kinds [2]);
+    int bits;
+    for (int v = 0; v < 2; v++) begin
+      bits = int'(saturated_bits(v, labels[v]));
+      if (bits != kinds[v] % 4 || (kinds[v] == KIND_PAIR_EMPTY && ncount[v][labels[v]] != 0))
+        stimulus_fault($sformatf("%s label %0d has saturated bins %02b and N %0d after its lines, not kind %0d",
+                                 view_name(v), labels[v], bits, ncount[v][labels[v]], kinds[v]));
+    end
+  endfunction
+
+  // One flat label over whole lines in each view, from the next line start
+  task automatic saturation_begin(int front_label, int front_kind, int rear_label, int rear_kind);
+    step($sformatf("saturated: front label %0d and rear label %0d filled, kinds %0d and %0d",
+                   front_label, rear_label, front_kind, rear_kind));
+    fill_pattern(0, front_label, front_kind);
+    fill_pattern(1, rear_label, rear_kind);
+    pattern_commit_both();
+    filling_label[0] = front_label;
+    filling_label[1] = rear_label;
+    filling_kind[0] = front_kind;
+    filling_kind[1] = rear_kind;
+    filling_start = lines_started[1];
+  endtask
+
+  // The next two labels follow the current two once their lines have run
+  task automatic saturation_next(int front_label, int front_kind, int rear_label, int rear_kind);
+    int labels [2];
+    int kinds [2];
+    labels = filling_label;
+    kinds = filling_kind;
+    saturation_wait();
+    saturation_begin(front_label, front_kind, rear_label, rear_kind);
+    saturation_check(labels, kinds);
+  endtask
+
+  task automatic saturation_end();
+    saturation_wait();
+    pattern_auto(0);
+    pattern_auto(1);
+    pattern_commit_both();
+    saturation_check(filling_label, filling_kind);
+  endtask
+
+  task automatic close_label(int v, int label);
+    queue_event(v, EK_WAIT_LABELS, 1'b1, label, 0);
+  endtask
+
+  // Closes of labels with counts, none of them saturated
+  task automatic plain_closes(int front, int rear);
+    for (int i = 0; i < front; i++)
+      queue_event(0, EK_AUTO_CLOSE, 1'b1, 0, 0);
+    for (int i = 0; i < rear; i++)
+      queue_event(1, EK_AUTO_CLOSE, 1'b1, 0, 0);
+  endtask
+
+  task automatic merges(int count);
+    for (int i = 0; i < count; i++) begin
+      queue_event(0, EK_AUTO_MERGE, 1'b0, 0, 0);
+      queue_event(1, EK_AUTO_MERGE, 1'b0, 0, 0);
+    end
+  endtask
+
+  // A saturated close after plain closes, so that its header is the last one
+  // formed, then several lines for the clock gates to stop
+  task automatic saturated_close(int v, int label, int kind, int front, int rear);
+    plain_closes(front, rear);
+    wait_idle();
+    close_label(v, label);
+    wait_idle();
+    reserved[v][label] = 1'b0;
+    expect_header(v, label, 2'(kind));
+    wait_lines(0, 3);
+  endtask
+
+  // Releases the resets once held for 400 ns, with a SATURATED read whose
+  // value is taken at the first ring edge after the release. A released ring
+  // first gets two bytes that its synchronizer must drop (taken, they would
+  // start a MIN_COUNT write), so its read starts at the third edge.
+  task automatic saturated_release(bit clk_domain, bit ring_domain, realtime asserted_at,
+                                   output logic [15:0] value);
+    logic [7:0] bytes [6];
+    int         length;
+    int         release_at;
+    int         replies_before;
+    if (ring_domain) begin
+      bytes = '{8'h2A, 8'h81, 8'h2A, 8'h04, 8'h00, 8'h00};
+      length = 6;
+      release_at = 0;
+    end else begin
+      bytes = '{8'h2A, 8'h04, 8'h00, 8'h00, 8'h00, 8'h00};
+      length = 4;
+      release_at = 2;
+    end
+    replies_before = replies;
+    release_offered[0] = 1'b0;
+    release_offered[1] = 1'b0;
+    @(negedge ring_clk);
+    while ($realtime + 50.0 * release_at < asserted_at + 400.0)
+      @(negedge ring_clk);
+    for (int i = 0; i < length; i++) begin
+      ring_in_valid = 1'b1;
+      ring_in_data = bytes[i];
+      if (i == release_at) begin
+        #5.0;
+        if (clk_domain)
+          rst_n = 1'b1;
+        if (ring_domain)
+          ring_rst_n = 1'b1;
+      end
+      @(negedge ring_clk);
+    end
+    ring_in_valid = 1'b0;
+    ring_in_data = 8'(draw(RNG_RING, 256));
+    ring_idle(2);
+    value = last_reply;
+    if (replies != replies_before + 1)
+      fail($sformatf("%0d replies to the SATURATED read at the reset's release, expected 1",
+                     replies - replies_before));
+    if (clk_domain && !(release_offered[0] && release_offered[1]))
+      stimulus_fault("no event offered in the first cycle after the clk reset");
+  endtask
+
+  // ===========================================================================
+  // Run
+  // ===========================================================================
+
+  // Six labels fill one bin each, two at a time over 67 lines. Steps that need
+  // no disable and no clk reset run while the next two labels fill.
+  //
+  //   label       bins  step
+  //   front 0     LBP   front flag alone, then the copy that a ring reset keeps
+  //   rear  0     pair  counted during the ring reset
+  //   front 1     pair  N of 0, closed below MIN_COUNT
+  //   rear  1     both  rear flag with the front view off, read during a snapshot
+  //   front 2     pair  closed behind a held close and a disable
+  //   rear  2     LBP   counted before rst_n, its descriptor cut
+  task automatic test_saturated();
+    logic [15:0] value;
+    bit          in_progress;
+    realtime     asserted;
+    longint      start;
+    int          small_before;
+    for (int label = 0; label < 3; label++) begin
+      reserved[0][label] = 1'b1;
+      reserved[1][label] = 1'b1;
+    end
+    bring_up();
+
+    step("saturated: VERSION and SATURATED after the resets");
+    ring_read(3, value);
+    if (value != 16'h0101)
+      fail($sformatf("VERSION read %04h, expected 0101", value));
+    ring_read('h04, value);
+    if (value != 16'h0000)
+      fail($sformatf("SATURATED read %04h before the first snapshot, expected 0000", value));
+
+    // A read frame right behind a SNAPSHOT write must find the snapshot in
+    // progress, which a SNAPSHOT read in the same frames shows here first
+    snapshot_then_read(2, value);
+    in_progress = !value[0];
+    snapshot_wait();
+    plain_closes(2, 2);
+    wait_idle();
+    saturated_check(2'b00);
+
+    saturation_begin(0, KIND_LBP, 0, KIND_PAIR);
+    saturation_next(1, KIND_PAIR_EMPTY, 1, KIND_BOTH);
+
+    step("saturated: front LBP bin");
+    saturated_close(0, 0, KIND_LBP, 1, 1);
+    saturated_check(2'b01);
+
+    // Merges alone keep the traffic going, so that the rear header stays the
+    // last one formed until the small close below
+    step("saturated: ring reset with the front copy kept and a rear flag set");
+    merges(2);
+    close_label(1, 0);
+    start = cycle;
+    while (!is_pending(1, 0) && cycle - start < 20000)
+      @(negedge clk);
+    #3.3;
+    if (saturated_live[1])
+      stimulus_fault("the rear descriptor was counted before the ring reset");
+    ring_rst_n = 1'b0;
+    asserted = $realtime;
+    start = cycle;
+    while (!saturated_live[1] && cycle - start < 20000)
+      @(negedge clk);
+    if (!saturated_live[1])
+      stimulus_fault("the rear descriptor was not counted during the ring reset");
+    saturated_release(1'b0, 1'b1, asserted, value);
+    if (value != 16'h0000)
+      fail($sformatf("SATURATED read %04h in the first frame after ring_rst_n, expected 0000 (copy 0001 kept)",
+                     value));
+    ring_read(2, value);
+    if (value[0])
+      fail("SNAPSHOT bit 0 read 1 after the ring reset");
+    ring_read('h04, value);
+    if (value != 16'h0000)
+      fail($sformatf("SATURATED read %04h after ring_rst_n before a snapshot, expected 0000", value));
+    merges(2);
+    wait_idle();
+    reserved[1][0] = 1'b0;
+    expect_header(1, 0, KIND_PAIR);
+    wait_lines(0, 3);
+    saturated_check(2'b10);
+
+    saturation_next(2, KIND_PAIR, 2, KIND_LBP);
+
+    step("saturated: front pair bin closed below MIN_COUNT");
+    small_before = closes_small[0];
+    close_label(0, 1);
+    wait_idle();
+    reserved[0][1] = 1'b0;
+    if (closes_small[0] != small_before + 1)
+      stimulus_fault("the front close of label 1 was not below MIN_COUNT");
+    for (int i = 0; i < period_headers[0].size(); i++)
+      if (period_headers[0][i][51:48] == 4'd1)
+        fail($sformatf("front label 1 closed below MIN_COUNT sent a descriptor, header %016h",
+                       period_headers[0][i]));
+    wait_lines(0, 3);
+    saturated_check(2'b00);
+
+    saturation_end();
+
+    step("saturated: front disabled with its close held");
+    ready_mode = DR_LOW;
+    plain_closes(1, 0);
+    close_label(0, 2);
+    wait (requests[0].size() == 0 && evt_valid[0] == 1'b0);
+    ring_write(0, 2);
+    ready_mode = DR_HIGH;
+    wait_idle();
+    reserved[0][2] = 1'b0;
+    expect_header(0, 2, KIND_PAIR);
+    wait_lines(1, 3);
+    if (cstate[0] != CS_OFF)
+      stimulus_fault("the front view is not off at the snapshot");
+    saturated_check(2'b01);
+
+    step("saturated: rear flag with the front off, read during the snapshot");
+    close_label(1, 1);
+    wait_idle();
+    reserved[1][1] = 1'b0;
+    expect_header(1, 1, KIND_BOTH);
+    wait_lines(1, 3);
+    if (cstate[0] != CS_OFF)
+      stimulus_fault("the front view is not off at the second snapshot");
+    snapshot_then_read('h04, value);
+    if (!in_progress)
+      stimulus_fault("the snapshot completed before a read that follows its write at once");
+    else if (value != 16'h0000)
+      fail($sformatf("SATURATED read %04h while a snapshot was in progress (copy before it 0001, after it 0002)",
+                     value));
+    else
+      $display("BENCH saturated: SATURATED 0000 while the snapshot was in progress");
+    snapshot_wait();
+    saturated_read_check(2'b10);
+
+    step("saturated: front enabled again");
+    event_gate[0] = 1'b0;
+    ring_write(0, 3);
+    wait_view_on(0);
+    event_gate[0] = 1'b1;
+    wait_counting();
+
+    step("saturated: clk reset with the rear copy and a rear flag set");
+    traffic_on();
+    random_events(3);
+    close_label(1, 2);
+    ready_mode = DR_HIGH;
+    for (int i = 0; i < 20000 && !(beat_index == 4 && current_view == 1 && current_meta.label == 4'd2); i++)
+      @(negedge clk);
+    ready_mode = DR_LOW;
+    wait_cycles(5);
+    if (saturated_live != 2'b10)
+      stimulus_fault($sformatf("flags %02b before the clk reset, not 10", saturated_live));
+    expect_header(1, 2, KIND_LBP);
+    #2.1;
+    rst_n = 1'b0;
+    asserted = $realtime;
+    offer_at_release();
+    ring_read('h04, value);
+    if (value != 16'h0000)
+      fail($sformatf("SATURATED read %04h during rst_n, expected 0000 (copy 0002 cleared)", value));
+    saturated_release(1'b1, 1'b0, asserted, value);
+    if (value != 16'h0000)
+      fail($sformatf("SATURATED read %04h at the first ring edge after rst_n, expected 0000", value));
+    if (descriptors_cut != 1)
+      stimulus_fault("the clk reset did not cut the rear descriptor");
+    ready_mode = DR_HIGH;
+    reserved[1][2] = 1'b0;
+    wait_counting();
+    random_events(3);
+    wait_idle();
+    saturated_check(2'b00);
+  endtask
