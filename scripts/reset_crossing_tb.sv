// -----------------------------------------------------------------------------
// reset_crossing_tb.sv: directed bench of the reset-domain crossings
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_crossing_tb;

  // ===========================================================================
  // Ports and the design
  // ===========================================================================

  logic             clk;
  logic             ring_clk;
  logic             rst_n;
  logic             ring_rst_n;
  logic             ring_in_valid;
  logic [7:0]       ring_in_data;
  logic             ring_out_valid;
  logic [7:0]       ring_out_data;
  logic [7:0]       scan_out;
  logic [1:0]       evt_ready;
  logic [1:0][15:0] evt_busy;
  logic             desc_valid;
  logic             desc_last;
  logic [63:0]      desc_data;

  tda dut (
    .clk                  (clk),
    .ring_clk             (ring_clk),
    .rst_n                (rst_n),
    .ring_rst_n           (ring_rst_n),
    .test_mode            (1'b0),
    .scan_en              (1'b0),
    .scan_in              (8'h00),
    .scan_out             (scan_out),
    .front_pix_valid      (1'b0),
    .front_pix_sol        (1'b0),
    .front_pix_gray       (8'h00),
    .front_pix_label      (4'h0),
    .front_pix_same_left  (1'b0),
    .front_pix_same_above (1'b0),
    .front_pix_interior   (1'b0),
    .front_evt_valid      (1'b0),
    .front_evt_close      (1'b0),
    .front_evt_a          (4'h0),
    .front_evt_b          (4'h0),
    .front_evt_ready      (evt_ready[0]),
    .front_evt_busy       (evt_busy[0]),
    .rear_pix_valid       (1'b0),
    .rear_pix_sol         (1'b0),
    .rear_pix_gray        (8'h00),
    .rear_pix_label       (4'h0),
    .rear_pix_same_left   (1'b0),
    .rear_pix_same_above  (1'b0),
    .rear_pix_interior    (1'b0),
    .rear_evt_valid       (1'b0),
    .rear_evt_close       (1'b0),
    .rear_evt_a           (4'h0),
    .rear_evt_b           (4'h0),
    .rear_evt_ready       (evt_ready[1]),
    .rear_evt_busy        (evt_busy[1]),
    .desc_valid           (desc_valid),
    .desc_last            (desc_last),
    .desc_data            (desc_data),
    .desc_ready           (1'b1),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data)
  );

  // ===========================================================================
  // Registers and timing
  // ===========================================================================

  localparam logic [6:0] CONTROL    = 7'h00;
  localparam logic [6:0] MIN_COUNT  = 7'h01;
  localparam logic [6:0] SNAPSHOT   = 7'h02;
  localparam logic [6:0] SATURATED  = 7'h04;
  localparam logic [6:0] FRONT_DESC = 7'h13;
  localparam int         FRONT_DESC_INDEX = 3;

  localparam logic [17:0] CONTROL_OLD   = {16'h0040, 2'b01};
  localparam logic [17:0] CONTROL_RESET = {16'h0001, 2'b11};

  localparam realtime RING_HALF      = 25.0;

  // Limits of the interface specification
  localparam realtime RESET_LENGTH   = 400.0;
  localparam realtime ENABLE_SETTLE  = 250.0;
  localparam realtime CONTROL_SETTLE = 300.0;

  // Counter reads give 0 from this ring_clk edge after rst_n falls. The
  // figure is the mend's design value, which the interface specification
  // does not state yet.
  localparam int      CLEAR_EDGES    = 5;

  // A reset EARLY ahead of a ring_clk edge falls inside the setup window
  // (SETUP) of the registers that the edge loads. The window is an estimate
  // for the library's flops, wide enough to hold the EARLY case.
  localparam realtime EARLY = 0.1;
  localparam realtime SETUP = 0.5;

  // Bench bound on a resent snapshot, about three handshakes
  localparam realtime RESEND_LIMIT = 1500.0;

  localparam int ERROR_LIMIT = 40;

  // ===========================================================================
  // Run control
  // ===========================================================================

  string   case_name;
  real     period_ns;
  int      errors = 0;
  int      stimulus_faults = 0;
  bit      checking = 1'b0;
  bit      finished = 1'b0;

  int failures_of [string];

  // Past the limit only the first failure of each check is printed
  function automatic void fail(string check, string message);
    errors++;
    if (!failures_of.exists(check))
      failures_of[check] = 0;
    failures_of[check]++;
    if (errors <= ERROR_LIMIT || failures_of[check] == 1)
      $error("[%s] %s: %s", case_name, check, message);
  endfunction

  function automatic void stimulus(string message);
    stimulus_faults++;
    fail("stimulus", message);
  endfunction

  // A force takes its value from a static variable, never an automatic one
  logic [11:0][15:0] preset_value;
  logic [1:0]        preset_flag_value;
  logic [17:0]       forced_word;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.5;
    while (!finished)
      #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.7;
    while (!finished)
      #RING_HALF ring_clk = ~ring_clk;
  end

  // ===========================================================================
  // Reset tracking
  // ===========================================================================

  longint  ring_edges = 0;
  realtime clk_reset_fell = -1.0;
  realtime clk_reset_rose = -1.0;
  longint  fall_edges = 0;
  bit      fall_seen = 1'b0;
  logic    pending_at_fall;
  bit      taken_before_fall;
  bit      late_armed = 1'b0;
  realtime last_take = -1.0;
  realtime last_snapshot_write = -1.0;
  bit      rise_after_fall;
  longint  rise_edge;
  bit      clear_after_rise;
  longint  clear_edge;
  bit      done_flagged;

  always @(posedge clk)
    if (dut.u_status.take_snapshot === 1'b1)
      last_take = $realtime;

  task automatic clk_reset_fall();
    rst_n = 1'b0;
    clk_reset_fell = $realtime;
    fall_edges = ring_edges;
    fall_seen = 1'b1;
    pending_at_fall = dut.u_ring.snapshot_pending;
    taken_before_fall = last_take > last_snapshot_write;
    rise_after_fall = 1'b0;
    clear_after_rise = 1'b0;
    done_flagged = 1'b0;
`ifdef RESET_CROSSING_ARMED
    if (late_armed)
      fork
        late_armed_resolution();
      join_none
`endif
  endtask

`ifdef RESET_CROSSING_ARMED
  // The ring's copy of the armed flag resolves one edge late: its first stage
  // keeps the old value at the first ring_clk edge after the fall.
  task automatic late_armed_resolution();
    force dut.u_ring.u_status_armed_sync.stage1 = 1'b1;
    @(posedge ring_clk);
    #1.0;
    release dut.u_ring.u_status_armed_sync.stage1;
  endtask
`endif

  task automatic clk_reset_release();
    if (clk_reset_fell + RESET_LENGTH > $realtime)
      #(clk_reset_fell + RESET_LENGTH - $realtime);
    @(negedge clk);
    rst_n = 1'b1;
    clk_reset_rose = $realtime;
  endtask

  // ===========================================================================
  // Snapshot monitors
  // ===========================================================================

  logic [255:0] copies;
  realtime      read_value_changed = -1.0;

  assign copies = 256'(dut.u_status.snapshot_data);

  // The copies are stable whenever the ring may read them
  always @(copies)
    if (checking && dut.u_ring.snapshot_done === 1'b1)
      fail("copies_stable", $sformatf("the snapshot copies changed while SNAPSHOT bit 0 was set, FRONT_DESC copy now %04h",
                                      copies[16 * FRONT_DESC_INDEX +: 16]));

  // Completion needs a snapshot since the last SNAPSHOT write
  always @(posedge dut.u_ring.snapshot_done) begin
    if (checking && !(last_take > last_snapshot_write))
      fail("completion_source", "SNAPSHOT bit 0 was set with no snapshot taken since the last SNAPSHOT write");
    if (fall_seen && !rise_after_fall) begin
      rise_after_fall = 1'b1;
      rise_edge = ring_edges - fall_edges;
    end
  end

  always @(negedge dut.u_ring.snapshot_done)
    if (rise_after_fall && !clear_after_rise) begin
      clear_after_rise = 1'b1;
      clear_edge = ring_edges - fall_edges;
    end

  always @(dut.u_ring.read_value)
    read_value_changed = $realtime;

  // Setup model of the reply registers: a read value that moved inside the
  // setup window of byte 2's edge is captured as unknown in both reply bytes
  always @(posedge ring_clk) begin
    ring_edges++;
    if (checking && dut.u_ring.ring_in_valid === 1'b1 && dut.u_ring.reply === 1'b1 && dut.u_ring.byte_index === 2'd2
        && $realtime - read_value_changed < SETUP) begin
      fail("reply_setup", $sformatf("the read value changed %.2f ns before the ring_clk edge that takes it into the reply",
                                    $realtime - read_value_changed));
      fork
        unknown_reply();
      join_none
    end
    if (checking && fall_seen && !done_flagged && ring_edges - fall_edges >= CLEAR_EDGES && last_take < clk_reset_fell
        && dut.u_ring.snapshot_done !== 1'b0) begin
      done_flagged = 1'b1;
      fail("done_after_reset", $sformatf("SNAPSHOT bit 0 is %b at ring_clk edge %0d after rst_n fell, with no snapshot since",
                                         dut.u_ring.snapshot_done, ring_edges - fall_edges));
    end
  end

  task automatic unknown_reply();
    #0.01;
    force dut.u_ring.ring_out_data = 'x;
    force dut.u_ring.reply_high = 'x;
    #0.01;
    release dut.u_ring.ring_out_data;
    release dut.u_ring.reply_high;
  endtask

  // ===========================================================================
  // Control monitor
  // ===========================================================================

  bit          control_window = 1'b0;
  bit          control_reset_seen;
  bit          control_flagged;
  bit          control_exposed;

  // From the ring reset until the reset values arrive the clk copy holds the
  // old word, then the reset values, and nothing else
  always @(negedge clk)
    if (control_window) begin
      logic [17:0] word;
      word = {dut.u_status.min_count, dut.u_status.enable};
      if (ring_rst_n === 1'b0 && dut.u_status.toggle_sync[0] === 1'b0 && dut.u_status.ring_running === 1'b1
          && dut.u_ring.control_word === forced_word)
        control_exposed = 1'b1;
      if (word === CONTROL_RESET) begin
        control_reset_seen = 1'b1;
      end else if ((control_reset_seen || word !== CONTROL_OLD) && !control_flagged) begin
        control_flagged = 1'b1;
        fail("control_hold", $sformatf("the clk side took min_count %04h enable %b after the ring reset, not %04h %b or the reset values",
                                       word[17:2], word[1:0], CONTROL_OLD[17:2], CONTROL_OLD[1:0]));
      end
    end

  // ===========================================================================
  // Ring frames
  // ===========================================================================

  // Bytes go out at falling edges. With reset_byte set, rst_n alone falls
  // reset_delay after the rising edge that takes that byte.
  task automatic ring_frame(input logic [7:0] command, input logic [15:0] data, input bit gap,
                            input int reset_byte, input realtime reset_delay,
                            output logic [15:0] reply, output longint byte2_edge);
    logic [7:0] bytes [4];
    logic [7:0] low;
    bytes[0] = 8'h2A;
    bytes[1] = command;
    bytes[2] = data[7:0];
    bytes[3] = data[15:8];
    for (int i = 0; i < 4; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
      if (i == 2)
        byte2_edge = ring_edges + 1;
      if (i == reset_byte)
        fork
          begin
            #(RING_HALF + reset_delay);
            clk_reset_fall();
          end
        join_none
    end
    @(posedge ring_clk);
    if (command == {1'b1, SNAPSHOT} && data[0])
      last_snapshot_write = $realtime;
    low = ring_out_data;
    if (gap) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 8'h00;
    end
    @(posedge ring_clk);
    reply = {ring_out_data, low};
  endtask

  task automatic ring_idle(int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 8'h00;
    end
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [15:0] value);
    logic [15:0] reply;
    longint      edge_number;
    ring_frame({1'b1, address}, value, 1'b1, -1, 0.0, reply, edge_number);
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [15:0] value, output longint edge_number);
    ring_frame({1'b0, address}, 16'hC35A, 1'b1, -1, 0.0, value, edge_number);
  endtask

  task automatic snapshot_complete();
    logic [15:0] status;
    longint      edge_number;
    ring_write(SNAPSHOT, 16'h0001);
    for (int poll = 0; poll < 20; poll++) begin
      ring_read(SNAPSHOT, status, edge_number);
      if (status === 16'h0001)
        return;
    end
    fail("snapshot_complete", "a SNAPSHOT write without a reset did not complete within 20 reads");
  endtask

  // ===========================================================================
  // Counter presets
  // ===========================================================================

  // The idle ports count nothing, so the counters are loaded directly. Every
  // count has both bytes set, which shows a reply that mixes two values.
  function automatic logic [11:0][15:0] pattern(int seed);
    logic [11:0][15:0] counts;
    for (int i = 0; i < 12; i++)
      counts[i] = {8'(seed * 12 + i + 1), 8'h5A ^ 8'(seed * 7 + i)};
    return counts;
  endfunction

  task automatic preset_counts(input logic [11:0][15:0] counts);
    @(negedge clk);
    preset_value = counts;
    force dut.u_status.count = preset_value;
    #(period_ns / 4.0);
    release dut.u_status.count;
  endtask

  task automatic preset_flags(input logic [1:0] flags);
`ifdef RESET_CROSSING_SATURATED
    @(negedge clk);
    preset_flag_value = flags;
    force dut.u_status.saturated = preset_flag_value;
    #(period_ns / 4.0);
    release dut.u_status.saturated;
`endif
  endtask

  // ===========================================================================
  // Start
  // ===========================================================================

  task automatic start_resets();
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #RESET_LENGTH;
    @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_idle(4);
    checking = 1'b1;
  endtask

  // ===========================================================================
  // Case control: ring reset alone against a control resend
  // ===========================================================================

  // The ring reset falls EARLY before edge E, at which control_toggle is 1
  // and a resend is due, so control_word's load enable and data move inside
  // its setup window at E. The bench forces the word to a mix of the old
  // and reset words (then to all X) at E. The clk side's ring reset
  // synchronizer is forced to resolve one edge late, as a metastable first
  // stage may, while the toggle's resolves on time, so the toggle's fall
  // reaches u_status while ring_running is still 1.
  task automatic control_case();
    control_trial({16'h0041, 2'bx1});
    control_trial('x);
  endtask

  task automatic control_trial(input logic [17:0] word);
    int      waited;
    realtime fell;

    ring_write(MIN_COUNT, CONTROL_OLD[17:2]);
    ring_write(CONTROL, {14'd0, CONTROL_OLD[1:0]});
    #ENABLE_SETTLE;
    if ({dut.u_status.min_count, dut.u_status.enable} !== CONTROL_OLD)
      fail("control_write", $sformatf("the clk side has min_count %04h enable %b %.0f ns after the writes",
                                      dut.u_status.min_count, dut.u_status.enable, ENABLE_SETTLE));
    ring_idle(10);

    // Edge E
    waited = 0;
    do begin
      @(negedge ring_clk);
      waited++;
    end while (!(dut.u_ring.control_send === 1'b1 && dut.u_ring.control_toggle === 1'b1) && waited < 20);
    if (waited >= 20) begin
      stimulus("no control resend with control_toggle at 1 in 20 ring_clk cycles");
      return;
    end

    control_window = 1'b1;
    control_reset_seen = 1'b0;
    control_flagged = 1'b0;
    control_exposed = 1'b0;
    #(RING_HALF - EARLY);
    ring_rst_n = 1'b0;
    fell = $realtime;
    fork
      begin
        force dut.u_status.u_ring_reset_sync.stage1 = 1'b1;
        @(posedge clk);
        #(period_ns / 4.0);
        release dut.u_status.u_ring_reset_sync.stage1;
      end
      begin
        @(posedge ring_clk);
        forced_word = word;
        force dut.u_ring.control_word = forced_word;
        #1.0;
        release dut.u_ring.control_word;
      end
    join

    // Release, then the ring's reset values within the limit
    #(fell + RESET_LENGTH - $realtime);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    #CONTROL_SETTLE;
    if ({dut.u_status.min_count, dut.u_status.enable} !== CONTROL_RESET)
      fail("control_reset_values", $sformatf("the clk side has min_count %04h enable %b %.0f ns after the ring reset ended",
                                             dut.u_status.min_count, dut.u_status.enable, CONTROL_SETTLE));
    control_window = 1'b0;
    if (!control_exposed)
      stimulus("the toggle's fall never reached u_status while ring_running was 1 and the forced word was in place");
    ring_idle(2);
  endtask

  // ===========================================================================
  // Case copies: clk reset alone under a counter read
  // ===========================================================================

  // rst_n alone falls EARLY before the ring_clk edge that takes byte 2 of a
  // FRONT_DESC read (then of a SATURATED read where the revision has it).
  // The setup model turns a read value that moves there into an unknown
  // reply, and the copy monitor flags any change of the copies while
  // SNAPSHOT bit 0 is set. A second read right behind the first has its
  // byte 2 at the fifth ring_clk edge after the fall and must give 0.
  task automatic copies_case();
    logic [11:0][15:0] counts;

    counts = pattern(1);
    preset_counts(counts);
    preset_flags(2'b10);
    snapshot_complete();
    read_under_clk_reset(FRONT_DESC, counts[FRONT_DESC_INDEX], "reply_value", "reply_after_reset");

`ifdef RESET_CROSSING_SATURATED
    counts = pattern(2);
    preset_counts(counts);
    preset_flags(2'b01);
    snapshot_complete();
    read_under_clk_reset(SATURATED, 16'h0001, "saturated_reply", "saturated_after_reset");
`endif
  endtask

  task automatic read_under_clk_reset(input logic [6:0] address, input logic [15:0] copy,
                                      input string reply_check, input string after_check);
    logic [15:0] value;
    logic [15:0] second;
    longint      edge_number;
    longint      second_edge;

    ring_read(address, value, edge_number);
    if (value !== copy)
      fail("snapshot_copy", $sformatf("register %02h read %04h after the snapshot, the preset is %04h", address, value, copy));

    late_armed = 1'b1;
    fork
      ring_frame({1'b0, address}, 16'hC35A, 1'b0, 2, -EARLY, value, edge_number);
      begin
        repeat (4) @(negedge ring_clk);
        ring_frame({1'b0, address}, 16'hC35A, 1'b1, -1, 0.0, second, second_edge);
      end
    join
    late_armed = 1'b0;

    $display("READ register %02h with rst_n falling at byte 2: %04h, at ring_clk edge %0d after the fall: %04h, copy %04h",
             address, value, second_edge - fall_edges, second, copy);
    if (value !== copy && value !== 16'h0000)
      fail(reply_check, $sformatf("register %02h read %04h with rst_n falling at byte 2, not the copy %04h or 0",
                                  address, value, copy));
    if (edge_number - fall_edges != 1)
      stimulus($sformatf("byte 2 of the read came at ring_clk edge %0d after the fall, not the first", edge_number - fall_edges));
    if (second_edge - fall_edges != CLEAR_EDGES)
      stimulus($sformatf("the second read's byte 2 came at ring_clk edge %0d after the fall", second_edge - fall_edges));
    if (second !== 16'h0000)
      fail(after_check, $sformatf("register %02h read %04h at ring_clk edge %0d after rst_n fell", address, second,
                                  second_edge - fall_edges));

    ring_read(SNAPSHOT, value, edge_number);
    if (value !== 16'h0000)
      fail("snapshot_bit", $sformatf("SNAPSHOT read %04h during the clk reset", value));

    clk_reset_release();
    ring_idle(20);
    ring_read(address, value, edge_number);
    if (value !== 16'h0000)
      fail(after_check, $sformatf("register %02h read %04h after the clk reset, before a new snapshot", address, value));
    ring_read(SNAPSHOT, value, edge_number);
    if (value !== 16'h0000)
      fail("snapshot_bit", $sformatf("SNAPSHOT read %04h after the clk reset, with no write since", value));
  endtask

  // ===========================================================================
  // Case resend: clk reset alone while a SNAPSHOT write is pending
  // ===========================================================================

  // rst_n alone falls a set delay after the edge that takes the write's
  // byte 3, before the ring has completed it. The delays cover the clk side
  // before and after its capture of the request, and both toggle values.
  // Every other trial also has the ring's copy of the armed flag resolve one
  // edge late. A request that the clk side has not taken must complete from
  // a snapshot after the release, and its counter reads give the new
  // period's counts. A request taken before the fall may instead complete
  // before the ring sees the reset. SNAPSHOT bit 0 is then cleared by the
  // fifth edge and the request is not sent again. The interface
  // specification does not rule this out.
  int trials_open [2];
  int trials_taken;
  int completed_after;
  int completed_before;

  task automatic resend_case();
    realtime delays [11] = '{2.0, 13.0, 24.0, 35.0, 47.0, 58.0, 71.0, 86.0, 103.0, 121.0, 139.0};
    int      trial;

    trial = 0;
    trials_open = '{0, 0};
    trials_taken = 0;
    completed_after = 0;
    completed_before = 0;
    foreach (delays[i])
      for (int toggle = 0; toggle < 2; toggle++) begin
        resend_trial(trial, delays[i], toggle[0], trial % 2 == 1);
        trial++;
      end
    $display("RESEND trials %0d: open with toggle 0 %0d, open with toggle 1 %0d, taken before the fall %0d; completed after the reset %0d, before the ring saw the reset %0d",
             trial, trials_open[0], trials_open[1], trials_taken, completed_after, completed_before);
    if (trials_open[0] == 0 || trials_open[1] == 0 || trials_taken == 0)
      stimulus("the trials did not cover both toggle values of an open request and a request taken before the fall");
  endtask

  task automatic resend_trial(input int index, input realtime delay, input bit toggle, input bit late);
    logic [11:0][15:0] old_counts;
    logic [11:0][15:0] held_counts;
    logic [11:0][15:0] new_counts;
    logic [15:0]       value;
    longint            edge_number;
    bit                complete;
    bit                taken;
    string             outcome;

    old_counts = pattern(3 * index + 10);
    held_counts = pattern(3 * index + 11);
    new_counts = pattern(3 * index + 12);

    // A completed snapshot, and the toggle that the write will flip
    preset_counts(old_counts);
    snapshot_complete();
    if (dut.u_ring.snapshot_toggle !== !toggle)
      snapshot_complete();
    preset_counts(held_counts);

    late_armed = late;
    ring_frame({1'b1, SNAPSHOT}, 16'h0001, 1'b1, 3, delay, value, edge_number);
    wait (rst_n === 1'b0);
    late_armed = 1'b0;
    taken = taken_before_fall;
    if (pending_at_fall !== 1'b1)
      stimulus($sformatf("the write was not pending when rst_n fell %.1f ns after it", delay));
    else if (dut.u_ring.snapshot_toggle !== toggle)
      stimulus($sformatf("the write left snapshot_toggle at %b", dut.u_ring.snapshot_toggle));
    if (taken)
      trials_taken++;
    else
      trials_open[toggle]++;

    complete = 1'b0;
    fork
      begin
        clk_reset_release();
        wait (dut.core_rst_n === 1'b1);
        preset_counts(new_counts);
      end
      while (!complete && (rst_n === 1'b0 || $realtime < clk_reset_rose + RESEND_LIMIT)) begin
        ring_read(SNAPSHOT, value, edge_number);
        if (value === 16'h0001 && edge_number - fall_edges >= CLEAR_EDGES) begin
          complete = 1'b1;
          if (!(last_take > clk_reset_fell))
            fail("snapshot_bit", $sformatf("SNAPSHOT read 1 at ring_clk edge %0d after rst_n fell, with no snapshot since",
                                           edge_number - fall_edges));
        end else if (value !== 16'h0000 && value !== 16'h0001) begin
          fail("snapshot_bit", $sformatf("SNAPSHOT read %04h", value));
        end
      end
    join

    if (complete) begin
      outcome = "completed after the reset";
      completed_after++;
      ring_read(FRONT_DESC, value, edge_number);
      if (value !== new_counts[FRONT_DESC_INDEX])
        fail("counts_new", $sformatf("FRONT_DESC read %04h after the resent snapshot, the new period's count is %04h (before the reset %04h, earlier copy %04h)",
                                     value, new_counts[FRONT_DESC_INDEX], held_counts[FRONT_DESC_INDEX],
                                     old_counts[FRONT_DESC_INDEX]));
    end else if (taken && rise_after_fall && rise_edge < CLEAR_EDGES) begin
      outcome = $sformatf("completed before the ring saw the reset, bit 0 set at ring_clk edge %0d and cleared at %0d after the fall, not resent",
                          rise_edge, clear_edge);
      completed_before++;
    end else begin
      outcome = "lost";
      fail("snapshot_resend", $sformatf("the SNAPSHOT write pending at rst_n (%.1f ns after it, toggle %b) did not complete within %.0f ns of the release",
                                        delay, toggle, RESEND_LIMIT));
    end
    $display("TRIAL %0d delay %.1f ns toggle %b late %b taken %b: %s", index, delay, toggle, late, taken, outcome);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  task automatic finish_bench();
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, %0d of them in the stimulus", errors, stimulus_faults);
  endtask

  initial begin
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    if (!$value$plusargs("case=%s", case_name))
      case_name = "none";

    fork
      begin
        while (!finished && $realtime < 200000.0)
          #1000.0;
        if (!finished) begin
          fail("watchdog", "the case ran past 200 us");
          finish_bench();
        end
      end
      begin
        start_resets();
        case (case_name)
          "control": control_case();
          "copies":  copies_case();
          "resend":  resend_case();
          default:   stimulus($sformatf("unknown case %s", case_name));
        endcase
        if (!finished)
          finish_bench();
      end
    join_none
  end

endmodule
