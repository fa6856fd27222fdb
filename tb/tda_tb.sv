// -----------------------------------------------------------------------------
// tda_tb.sv: self-checking top-level testbench of the accumulator
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tda_tb;
  import tda_tb_pkg::*;

  // ===========================================================================
  // Ports and the design
  // ===========================================================================

  logic             clk;
  logic             ring_clk;
  logic             rst_n;
  logic             ring_rst_n;
  logic [7:0]       scan_out;

  logic [1:0]       pix_valid;
  logic [1:0]       pix_sol;
  logic [1:0][7:0]  pix_gray;
  logic [1:0][3:0]  pix_label;
  logic [1:0]       pix_same_left;
  logic [1:0]       pix_same_above;
  logic [1:0]       pix_interior;
  logic [1:0]       evt_valid;
  logic [1:0]       evt_close;
  logic [1:0][3:0]  evt_a;
  logic [1:0][3:0]  evt_b;
  logic [1:0]       evt_ready;
  logic [1:0][15:0] evt_busy;

  logic             desc_valid;
  logic             desc_last;
  logic [63:0]      desc_data;
  logic             desc_ready;

  logic             ring_in_valid;
  logic [7:0]       ring_in_data;
  logic             ring_out_valid;
  logic [7:0]       ring_out_data;

  tda dut (
    .clk                  (clk),
    .ring_clk             (ring_clk),
    .rst_n                (rst_n),
    .ring_rst_n           (ring_rst_n),
    .test_mode            (1'b0),
    .scan_en              (1'b0),
    .scan_in              (8'h00),
    .scan_out             (scan_out),
    .front_pix_valid      (pix_valid[0]),
    .front_pix_sol        (pix_sol[0]),
    .front_pix_gray       (pix_gray[0]),
    .front_pix_label      (pix_label[0]),
    .front_pix_same_left  (pix_same_left[0]),
    .front_pix_same_above (pix_same_above[0]),
    .front_pix_interior   (pix_interior[0]),
    .front_evt_valid      (evt_valid[0]),
    .front_evt_close      (evt_close[0]),
    .front_evt_a          (evt_a[0]),
    .front_evt_b          (evt_b[0]),
    .front_evt_ready      (evt_ready[0]),
    .front_evt_busy       (evt_busy[0]),
    .rear_pix_valid       (pix_valid[1]),
    .rear_pix_sol         (pix_sol[1]),
    .rear_pix_gray        (pix_gray[1]),
    .rear_pix_label       (pix_label[1]),
    .rear_pix_same_left   (pix_same_left[1]),
    .rear_pix_same_above  (pix_same_above[1]),
    .rear_pix_interior    (pix_interior[1]),
    .rear_evt_valid       (evt_valid[1]),
    .rear_evt_close       (evt_close[1]),
    .rear_evt_a           (evt_a[1]),
    .rear_evt_b           (evt_b[1]),
    .rear_evt_ready       (evt_ready[1]),
    .rear_evt_busy        (evt_busy[1]),
    .desc_valid           (desc_valid),
    .desc_last            (desc_last),
    .desc_data            (desc_data),
    .desc_ready           (desc_ready),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data)
  );

  // ===========================================================================
  // Run control
  // ===========================================================================

  string       test_name;
  int          test_part;
  real         period_ns;
  longint      cycle;
  int          errors;
  int          stimulus_faults;
  bit          checking;
  bit          finished = 1'b0;

  localparam int ERROR_LIMIT = 60;

  function automatic string view_name(int v);
    return (v == 0) ? "front" : "rear";
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $error("[%s] cycle %0d: %s", test_name, cycle, message);
  endfunction

  // A fault of the stimulus, not of the design: the bench's own assumption broke
  function automatic void stimulus_fault(string message);
    stimulus_faults++;
    errors++;
    $error("[%s] cycle %0d: bench stimulus: %s", test_name, cycle, message);
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  initial begin
    clk = 1'b0;
    period_ns = 12.5;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.5;
    while (!finished)
      #(period_ns / 2.0) clk = ~clk;
  end

  // Ring clock at 50 ns, started off the clk grid
  initial begin
    ring_clk = 1'b0;
    #3.7;
    while (!finished)
      #25.0 ring_clk = ~ring_clk;
  end

  // ===========================================================================
  // Random numbers of the stimulus
  // ===========================================================================

  localparam int RNG_PIXEL = 0;
  localparam int RNG_EVENT = 2;
  localparam int RNG_TEST  = 4;
  localparam int RNG_READY = 5;
  localparam int RNG_RING  = 6;

  logic [31:0] seed;
  logic [31:0] rng_state [7];

  function automatic int unsigned draw(int stream, int unsigned range);
    rng_state[stream] = next_random(rng_state[stream]);
    return (range == 0) ? 0 : rng_state[stream] % range;
  endfunction

  // ===========================================================================
  // Scoreboard state
  // ===========================================================================

  // Label contents, as the specification's rules give them
  int unsigned hist   [2][16][3][64];
  int unsigned ncount [2][16];

  // Line buffers and the window
  int unsigned line1  [2][1024];
  int unsigned line2  [2][1024];
  bit          known1 [2][1024];
  bit          known2 [2][1024];
  int unsigned win    [2][3][3];
  bit          win_ok [2][3][3];
  int unsigned column [2];
  int unsigned since_sol [2];
  bit          first_sol [2];
  longint      last_sol [2];
  longint      last_pixel [2];

  // Counting state of a view
  localparam int CS_WAIT_CLEAR  = 0;
  localparam int CS_WAIT_ENABLE = 1;
  localparam int CS_SOLS        = 2;
  localparam int CS_OFF         = 3;
  localparam int GUARD          = 16;

  int          cstate [2];
  int          sol_index [2];
  bit          ambiguous [2];
  bit          stop_at_sol [2];
  bit          line_uncertain [2];
  bit          events_on [2];
  bit          ready_was_low [2];
  int          ready_low_run [2];
  longint      clear_end [2];
  longint      enable_deadline [2];
  bit          enable_clear [2];

  // Control as the ring registers and the clk domain hold it
  int unsigned ring_control;
  int unsigned ring_min_count;
  int unsigned clk_control;
  int unsigned clk_min_count;
  bit          control_unsettled;
  bit          pixels_unsettled;

  // Busy labels, in the order of their events
  typedef struct packed {
    logic [3:0]  label;
    logic [1:0]  kind;
    logic [15:0] tag;
    logic [47:0] xfer;
  } pending_t;

  localparam logic [1:0] PK_MERGE = 2'd0;
  localparam logic [1:0] PK_CLOSE = 2'd1;
  localparam logic [1:0] PK_SMALL = 2'd2;

  pending_t    pending [2][$];
  bit          seg_wait [2][16];
  longint      seg_xfer [2][16];
  bit          reserved [2][16];
  logic [15:0] busy_seen [2];

  // Expected descriptors
  typedef struct packed {
    logic [3:0]  label;
    logic [15:0] tag;
    logic [47:0] xfer;
    logic [47:0] head;
  } expected_t;

  beat_t       expected_beats [2][$];
  expected_t   expected_meta [2][$];
  beat_t       current_beats [BEATS];
  beat_t       received_beats [BEATS];
  expected_t   current_meta;
  int          current_view;
  int          beat_index;
  bit          current_known;
  int unsigned sequence_out;
  bit          prev_stalled;
  logic        prev_last;
  logic [63:0] prev_data;
  longint      descriptors_seen;
  int          descriptors_cut;
  longint      latency_max;
  bit          measure_latency;
  int          waits [2];
  int          contended;

  // Status counters since the last snapshot
  localparam int CT_BUSY_PIX = 0;
  localparam int CT_DISCARD  = 1;
  localparam int CT_SMALL    = 2;
  localparam int CT_DESC     = 3;
  localparam int CT_LINE_ERR = 4;
  localparam int CT_OFF_EVT  = 5;

  int unsigned counters [2][6];
  int unsigned snap_expected [2][6];
  int unsigned snap_alternative [2][6];
  bit          snap_has_alternative;
  bit          snap_in_progress;
  bit          snap_known;

  // Workload figure
  longint      line_first_offer [64];
  longint      line_last_done [64];
  int          line_events [64];
  bit          workload_tracking;

  // Test-side records
  int          closes_small [2];
  int          closes_desc [2];
  int          events_discarded [2];
  int          pixels_busy [2];

  function automatic void count_status(int v, int index);
    if (snap_in_progress)
      stimulus_fault($sformatf("%s counter %0d moved during a snapshot", view_name(v), index));
    if (counters[v][index] < COUNTER_MAX)
      counters[v][index]++;
  endfunction

  function automatic void clear_label(int v, int label);
    for (int bank = 0; bank < 3; bank++)
      for (int i = 0; i < 64; i++)
        hist[v][label][bank][i] = 0;
    ncount[v][label] = 0;
  endfunction

  function automatic void clear_view_labels(int v);
    for (int label = 0; label < 16; label++)
      clear_label(v, label);
  endfunction

  function automatic void mark_done(int tag, longint when);
    if (!workload_tracking || tag == 0 || tag >= 64)
      return;
    line_events[tag]--;
    if (when > line_last_done[tag])
      line_last_done[tag] = when;
  endfunction

  // ===========================================================================
  // Scoreboard: clk domain reset
  // ===========================================================================

  localparam int RESET_READY_EDGE = 518;

  bit     in_clk_reset;
  int     reset_edges;
  longint release_edge;

  function automatic void clk_reset_state();
    for (int v = 0; v < 2; v++) begin
      clear_view_labels(v);
      for (int x = 0; x < 1024; x++) begin
        known1[v][x] = 1'b0;
        known2[v][x] = 1'b0;
      end
      cstate[v] = CS_WAIT_CLEAR;
      enable_clear[v] = 1'b0;
      sol_index[v] = 0;
      ambiguous[v] = 1'b0;
      stop_at_sol[v] = 1'b0;
      line_uncertain[v] = 1'b0;
      events_on[v] = 1'b0;
      ready_was_low[v] = 1'b1;
      ready_low_run[v] = 0;
      first_sol[v] = 1'b1;
      column[v] = 0;
      since_sol[v] = 0;
      pending[v].delete();
      expected_beats[v].delete();
      expected_meta[v].delete();
      for (int label = 0; label < 16; label++) begin
        seg_wait[v][label] = 1'b0;
      end
      busy_seen[v] = '0;
      for (int i = 0; i < 6; i++)
        counters[v][i] = 0;
    end
    if (beat_index != 0)
      descriptors_cut++;
    beat_index = 0;
    current_known = 1'b0;
    waits[0] = 0;
    waits[1] = 0;
    sequence_out = 0;
    prev_stalled = 1'b0;
    snap_known = 1'b0;
    snap_in_progress = 1'b0;
    snap_has_alternative = 1'b0;
    // The clk copy of the control word converges to the ring's registers
    clk_control = ring_control;
    clk_min_count = ring_min_count;
  endfunction

  // ===========================================================================
  // Scoreboard: pixels
  // ===========================================================================

  function automatic bit lines_checked(int v);
    return cstate[v] == CS_SOLS;
  endfunction

  function automatic void take_pixel(int v, bit sol, int unsigned gray, int unsigned label,
                                     bit same_left, bit same_above, bit interior, bit busy);
    int unsigned x;
    int unsigned pattern;
    int unsigned code;
    int unsigned pair;
    bit          window_known;
    bit          counted;
    bit          wrapped;
    wrapped = 1'b0;

    // Line start and line check
    if (sol) begin
      if (!first_sol[v] && since_sol[v] != COLUMNS && lines_checked(v))
        count_status(v, CT_LINE_ERR);
      first_sol[v] = 1'b0;
      column[v] = 0;
      since_sol[v] = 0;
      last_sol[v] = cycle;
      for (int r = 0; r < 3; r++)
        for (int c = 0; c < 3; c++) begin
          win[v][r][c] = 0;
          win_ok[v][r][c] = 1'b1;
        end
      if (stop_at_sol[v]) begin
        stop_at_sol[v] = 1'b0;
        cstate[v] = CS_OFF;
      end
      if (cstate[v] == CS_SOLS) begin
        sol_index[v]++;
        if (sol_index[v] == 1 && cycle - clear_end[v] <= GUARD)
          ambiguous[v] = 1'b1;
      end
      line_uncertain[v] = pixels_unsettled
                          || (cstate[v] == CS_SOLS && ambiguous[v]
                              && (sol_index[v] == 2 || sol_index[v] == 3));
    end else if (column[v] == COLUMNS) begin
      if (lines_checked(v) && since_sol[v] == COLUMNS)
        count_status(v, CT_LINE_ERR);
      // The column wraps; what the window then holds on its left is not specified
      column[v] = 0;
      for (int r = 0; r < 3; r++)
        for (int c = 0; c < 3; c++)
          win_ok[v][r][c] = 1'b0;
      wrapped = 1'b1;
    end

    // Window: columns x-2, x-1 and x of lines y-2, y-1 and y
    x = column[v];
    for (int r = 0; r < 3; r++) begin
      win[v][r][0] = win[v][r][1];
      win[v][r][1] = win[v][r][2];
      win_ok[v][r][0] = win_ok[v][r][1];
      win_ok[v][r][1] = win_ok[v][r][2];
    end
    win[v][0][2] = line2[v][x];
    win[v][1][2] = line1[v][x];
    win[v][2][2] = gray;
    win_ok[v][0][2] = known2[v][x] && !wrapped;
    win_ok[v][1][2] = known1[v][x] && !wrapped;
    win_ok[v][2][2] = !wrapped;
    line2[v][x] = line1[v][x];
    known2[v][x] = known1[v][x] && !wrapped;
    line1[v][x] = gray;
    known1[v][x] = !wrapped;
    column[v]++;
    since_sol[v]++;
    last_pixel[v] = cycle;

    counted = (cstate[v] == CS_SOLS) && (sol_index[v] >= (ambiguous[v] ? 4 : 3));
    if (line_uncertain[v]) begin
      if (interior || same_left || same_above || busy)
        stimulus_fault($sformatf("%s pixel with flags in a line whose counting is uncertain", view_name(v)));
      return;
    end
    if (!counted)
      return;
    if (busy) begin
      count_status(v, CT_BUSY_PIX);
      pixels_busy[v]++;
      return;
    end

    window_known = 1'b1;
    for (int r = 0; r < 3; r++)
      for (int c = 0; c < 3; c++)
        window_known &= win_ok[v][r][c];
    if (!window_known && (interior || same_left || same_above))
      stimulus_fault($sformatf("%s counted pixel at column %0d reads an unknown window", view_name(v), column[v] - 1));

    if (interior) begin
      pattern = 0;
      pattern[0] = (win[v][1][2] >= win[v][1][1]);
      pattern[1] = (win[v][0][2] >= win[v][1][1]);
      pattern[2] = (win[v][0][1] >= win[v][1][1]);
      pattern[3] = (win[v][0][0] >= win[v][1][1]);
      pattern[4] = (win[v][1][0] >= win[v][1][1]);
      pattern[5] = (win[v][2][0] >= win[v][1][1]);
      pattern[6] = (win[v][2][1] >= win[v][1][1]);
      pattern[7] = (win[v][2][2] >= win[v][1][1]);
      code = lbp_code[pattern];
      if (hist[v][label][0][code] < BIN_MAX)
        hist[v][label][0][code]++;
      if (ncount[v][label] < COUNT_MAX)
        ncount[v][label]++;
    end
    if (same_left) begin
      pair = 8 * (win[v][2][1] >> 5) + (gray >> 5);
      if (hist[v][label][1][pair] < BIN_MAX)
        hist[v][label][1][pair]++;
    end
    if (same_above) begin
      pair = 8 * (win[v][1][2] >> 5) + (gray >> 5);
      if (hist[v][label][2][pair] < BIN_MAX)
        hist[v][label][2][pair]++;
    end
  endfunction

  // ===========================================================================
  // Scoreboard: events
  // ===========================================================================

  function automatic void push_descriptor(int v, int label, int tag);
    beat_t       beats [BEATS];
    int unsigned lbp [64];
    int unsigned pair0 [64];
    int unsigned pair90 [64];
    expected_t   meta;
    for (int i = 0; i < 64; i++) begin
      lbp[i] = hist[v][label][0][i];
      pair0[i] = hist[v][label][1][i];
      pair90[i] = hist[v][label][2][i];
    end
    make_descriptor(v, label, 0, ncount[v][label], lbp, pair0, pair90, beats);
    for (int b = 0; b < BEATS; b++)
      expected_beats[v].push_back(beats[b]);
    meta.label = 4'(label);
    meta.tag = 16'(tag);
    meta.xfer = 48'(cycle);
    meta.head = '0;
    expected_meta[v].push_back(meta);
  endfunction

  function automatic void add_pending(int v, int label, logic [1:0] kind, int tag);
    pending_t entry;
    entry.label = 4'(label);
    entry.kind = kind;
    entry.tag = 16'(tag);
    entry.xfer = 48'(cycle);
    pending[v].push_back(entry);
  endfunction

  function automatic void take_event(int v, bit close, int unsigned a, int unsigned b,
                                     logic [15:0] busy, int tag);
    int freed;
    freed = close ? a : b;
    seg_wait[v][freed] = 1'b1;
    seg_xfer[v][freed] = cycle;

    if (cstate[v] == CS_WAIT_CLEAR) begin
      fail($sformatf("%s event transferred while the banks are being cleared", view_name(v)));
      return;
    end
    if (control_unsettled)
      stimulus_fault($sformatf("%s event transferred while a control write settles", view_name(v)));
    if (pending[v].size() >= MAX_BUSY)
      fail($sformatf("%s event transferred with %0d events already busy (ninth held event)",
                     view_name(v), pending[v].size()));

    if (!events_on[v]) begin
      count_status(v, CT_OFF_EVT);
      mark_done(tag, cycle);
      return;
    end

    if (close) begin
      if (busy[a]) begin
        count_status(v, CT_DISCARD);
        events_discarded[v]++;
        mark_done(tag, cycle);
        return;
      end
      if (ncount[v][a] >= clk_min_count) begin
        push_descriptor(v, a, tag);
        add_pending(v, a, PK_CLOSE, tag);
        closes_desc[v]++;
      end else begin
        count_status(v, CT_SMALL);
        add_pending(v, a, PK_SMALL, tag);
        closes_small[v]++;
      end
      clear_label(v, a);
      return;
    end

    if (a == b || busy[b]) begin
      count_status(v, CT_DISCARD);
      events_discarded[v]++;
      mark_done(tag, cycle);
      return;
    end
    if (busy[a]) begin
      count_status(v, CT_DISCARD);
      events_discarded[v]++;
    end else begin
      for (int bank = 0; bank < 3; bank++)
        for (int i = 0; i < 64; i++) begin
          hist[v][a][bank][i] += hist[v][b][bank][i];
          if (hist[v][a][bank][i] > BIN_MAX)
            hist[v][a][bank][i] = BIN_MAX;
        end
      ncount[v][a] += ncount[v][b];
      if (ncount[v][a] > COUNT_MAX)
        ncount[v][a] = COUNT_MAX;
    end
    clear_label(v, b);
    add_pending(v, b, PK_MERGE, tag);
  endfunction

  // ===========================================================================
  // Scoreboard: busy vector
  // ===========================================================================

  function automatic bit is_pending(int v, int label);
    for (int i = 0; i < pending[v].size(); i++)
      if (pending[v][i].label == label)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit is_pending_event(int v, int label, logic [47:0] xfer);
    for (int i = 0; i < pending[v].size(); i++)
      if (pending[v][i].label == label && pending[v][i].xfer == xfer)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_busy(int v, logic [15:0] busy);
    int ones;
    ones = 0;
    for (int label = 0; label < 16; label++) begin
      if (busy[label])
        ones++;
      if (busy[label] && !is_pending(v, label))
        fail($sformatf("%s busy[%0d] high without an event that frees it", view_name(v), label));
    end
    if (ones > MAX_BUSY)
      fail($sformatf("%s has %0d busy labels, more than nine", view_name(v), ones));

    // Rise in the cycle after the transfer, fall in event order
    for (int i = 0; i < pending[v].size(); i++) begin
      if (!busy[pending[v][i].label]) begin
        if (longint'(pending[v][i].xfer) == cycle - 1) begin
          fail($sformatf("%s busy[%0d] did not rise in the cycle after its event",
                         view_name(v), pending[v][i].label));
        end else if (longint'(pending[v][i].xfer) < cycle - 1) begin
          if (i != 0)
            fail($sformatf("%s busy[%0d] fell before busy[%0d] of an earlier event",
                           view_name(v), pending[v][i].label, pending[v][0].label));
          if (pending[v][i].kind != PK_CLOSE)
            mark_done(int'(pending[v][i].tag), cycle);
          pending[v].delete(i);
          i--;
        end
      end
    end

    // A close whose event has reached the head of the view's queue is running
    if (pending[v].size() > 0 && pending[v][0].kind == PK_CLOSE)
      for (int i = 0; i < expected_meta[v].size(); i++)
        if (expected_meta[v][i].xfer == pending[v][0].xfer && expected_meta[v][i].head == 0)
          expected_meta[v][i].head = 48'(cycle);

    // Labels the segmenter may use again
    for (int label = 0; label < 16; label++) begin
      if (seg_wait[v][label] && cycle >= seg_xfer[v][label] + 2 && !busy[label])
        seg_wait[v][label] = 1'b0;
    end
    busy_seen[v] = busy;
  endfunction

  // ===========================================================================
  // Scoreboard: ready and the bank clear
  // ===========================================================================

  function automatic void check_ready(int v);
    // First transfer after rst_n: exactly at the specified edge, never earlier
    if (cstate[v] == CS_WAIT_CLEAR && !enable_clear[v]) begin
      if (evt_ready[v] && release_edge != RESET_READY_EDGE)
        fail($sformatf("%s evt_ready rose at clk edge %0d after rst_n, specified %0d",
                       view_name(v), release_edge, RESET_READY_EDGE));
      if (!evt_ready[v] && release_edge == RESET_READY_EDGE)
        fail($sformatf("%s evt_ready still low at clk edge %0d after rst_n",
                       view_name(v), RESET_READY_EDGE));
    end
    if (!evt_ready[v]) begin
      ready_low_run[v]++;
      ready_was_low[v] = 1'b1;
    end
    case (cstate[v])
      CS_WAIT_CLEAR: begin
        if (evt_ready[v]) begin
          if (ready_low_run[v] < 512)
            fail($sformatf("%s ready rose %0d cycles after the clear began, before 512",
                           view_name(v), ready_low_run[v]));
          clear_end[v] = cycle;
          clear_view_labels(v);
          ambiguous[v] = (cycle - last_sol[v] <= GUARD);
          sol_index[v] = 0;
          if (enable_clear[v])
            first_sol[v] = 1'b1;
          enable_clear[v] = 1'b0;
          if (clk_control[v]) begin
            cstate[v] = CS_SOLS;
            events_on[v] = 1'b1;
          end else begin
            cstate[v] = CS_OFF;
            events_on[v] = 1'b0;
          end
        end
      end
      CS_WAIT_ENABLE: begin
        if (!evt_ready[v]) begin
          cstate[v] = CS_WAIT_CLEAR;
        end else if (cycle > enable_deadline[v]) begin
          fail($sformatf("%s ready did not fall for the bank clear after an enable", view_name(v)));
          cstate[v] = CS_WAIT_CLEAR;
        end
      end
      default: ;
    endcase
    if (evt_ready[v])
      ready_low_run[v] = 0;
  endfunction

  // ===========================================================================
  // Scoreboard: descriptor link
  // ===========================================================================

  // A running close of the other view may see one descriptor of this view
  // started after it go first, but not two
  function automatic void check_fairness(int v);
    int other;
    other = 1 - v;
    waits[v] = 0;
    if (expected_meta[other].size() == 0 || expected_meta[other][0].head == 0)
      return;
    contended++;
    if (current_meta.head > expected_meta[other][0].head) begin
      waits[other]++;
      if (waits[other] > 1)
        fail($sformatf("%s label %0d close, running since cycle %0d, waited for %0d %s descriptors",
                       view_name(other), expected_meta[other][0].label, expected_meta[other][0].head,
                       waits[other], view_name(v)));
    end
  endfunction

  function automatic void take_beat(logic [63:0] data, logic last);
    beat_t expected;
    int    v;
    if (beat_index == 0) begin
      v = int'(data[55]);
      current_view = v;
      current_known = 1'b0;
      if (data[63:56] != MARKER)
        fail($sformatf("descriptor header without the marker: %016h", data));
      if (expected_meta[v].size() == 0) begin
        fail($sformatf("unexpected %s descriptor, header %016h", view_name(v), data));
      end else begin
        current_known = 1'b1;
        current_meta = expected_meta[v].pop_front();
        for (int b = 0; b < BEATS; b++)
          current_beats[b] = expected_beats[v].pop_front();
        current_beats[0][23:16] = sequence_out[7:0];
        if (is_pending_event(v, current_meta.label, current_meta.xfer))
          fail($sformatf("%s label %0d header sent while its busy bit is still high",
                         view_name(v), current_meta.label));
        check_fairness(v);
      end
      sequence_out++;
      count_status(v, CT_DESC);
    end

    received_beats[beat_index] = data;
    if (current_known) begin
      expected = current_beats[beat_index];
      if (data !== expected)
        fail($sformatf("%s label %0d (closed at cycle %0d) beat %0d: expected %016h, got %016h",
                       view_name(current_view), current_meta.label, current_meta.xfer,
                       beat_index, expected, data));
    end
    if (last !== (beat_index == BEATS - 1))
      fail($sformatf("desc_last is %0b on beat %0d", last, beat_index));

    if (beat_index == BEATS - 1 || last) begin
      if (current_known) begin
        mark_done(int'(current_meta.tag), cycle);
        if (measure_latency && cycle - longint'(current_meta.xfer) > latency_max)
          latency_max = cycle - longint'(current_meta.xfer);
      end
      descriptors_seen++;
      beat_index = 0;
      current_known = 1'b0;
    end else begin
      beat_index++;
    end
  endfunction

  // ===========================================================================
  // Monitor of the clk domain
  // ===========================================================================

  bit          xfer_flag [2];
  int          offer_tag [2];
  bit          release_offered [2];

  always @(posedge clk) begin
    for (int v = 0; v < 2; v++)
      ready_history[v] = {ready_history[v][6:0], evt_ready[v] === 1'b1};
    if (checking && !finished) begin
      if (!rst_n) begin
        if (!in_clk_reset) begin
          in_clk_reset = 1'b1;
          reset_edges = 0;
          clk_reset_state();
        end
        reset_edges++;
        // From a random start the synchronized reset may act only at the first edge
        for (int v = 0; v < 2 && reset_edges > 2; v++) begin
          if (evt_ready[v] !== 1'b0)
            fail($sformatf("%s evt_ready is %b during reset", view_name(v), evt_ready[v]));
          if (evt_busy[v] !== 16'h0)
            fail($sformatf("%s evt_busy is %h during reset", view_name(v), evt_busy[v]));
        end
        if (desc_valid !== 1'b0 && reset_edges > 2)
          fail($sformatf("desc_valid is %b during reset", desc_valid));
        xfer_flag[0] = evt_valid[0] && evt_ready[0];
        xfer_flag[1] = evt_valid[1] && evt_ready[1];
      end else begin
        if (in_clk_reset) begin
          for (int v = 0; v < 2; v++)
            release_offered[v] = evt_valid[v];
          release_edge = 0;
        end
        in_clk_reset = 1'b0;
        release_edge++;
        for (int v = 0; v < 2; v++) begin
          if ($isunknown(evt_ready[v]) || $isunknown(evt_busy[v]))
            fail($sformatf("%s evt_ready or evt_busy unknown", view_name(v)));
          check_busy(v, evt_busy[v]);
          check_ready(v);
        end
        for (int v = 0; v < 2; v++) begin
          if (pix_valid[v] && last_pixel[v] == cycle - 1)
            stimulus_fault($sformatf("%s pixels in consecutive cycles", view_name(v)));
          if (pix_valid[v])
            take_pixel(v, pix_sol[v], pix_gray[v], pix_label[v], pix_same_left[v],
                       pix_same_above[v], pix_interior[v], evt_busy[v][pix_label[v]]);
        end
        // Base revision's transfer rule. The second ECO revision also takes an
        // event while ready is low and fewer than eight are held.
        for (int v = 0; v < 2; v++) begin
          xfer_flag[v] = evt_valid[v] && evt_ready[v];
          if (xfer_flag[v])
            take_event(v, evt_close[v], evt_a[v], evt_b[v], evt_busy[v], offer_tag[v]);
        end

        // Descriptor link
        if ($isunknown(desc_valid))
          fail("desc_valid unknown");
        if (prev_stalled) begin
          if (!desc_valid || desc_data !== prev_data || desc_last !== prev_last)
            fail($sformatf("descriptor beat changed while stalled: valid %b data %016h last %b, held %016h last %b",
                           desc_valid, desc_data, desc_last, prev_data, prev_last));
        end
        if (desc_valid && desc_ready)
          take_beat(desc_data, desc_last);
        prev_stalled = desc_valid && !desc_ready;
        prev_data = desc_data;
        prev_last = desc_last;
      end
    end
    cycle++;
  end

  // ===========================================================================
  // Ring model and monitor
  // ===========================================================================

  int          frame_position;
  logic [7:0]  frame_bytes [4];
  bit          frame_read_ours;
  logic [15:0] reply_value;
  logic [15:0] reply_expected;
  logic [15:0] reply_mask;
  bit          reply_alternative;
  logic [15:0] reply_expected_alt;

  bit          ring_sampled_valid;
  bit          ring_was_out_of_reset;
  bit          expect_out_check;
  bit          expect_out_valid;
  logic [7:0]  expect_out_data;
  logic [7:0]  expect_out_mask;
  int          expect_reply_byte;
  int          replies;
  logic [15:0] last_reply;
  bit          in_ring_reset;
  longint      ring_cycle;
  bit          ring_trace;
  int          ring_reset_edges;
  int          ring_release_edges;

  function automatic void ring_reset_state();
    ring_control = 3;
    ring_min_count = 1;
    frame_position = -1;
    frame_read_ours = 1'b0;
    ring_was_out_of_reset = 1'b0;
    ring_sampled_valid = 1'b0;
    expect_out_check = 1'b0;
    expect_reply_byte = -1;
    if (snap_in_progress) begin
      // A snapshot cut by the ring reset may or may not have been taken
      snap_in_progress = 1'b0;
      snap_has_alternative = 1'b1;
      for (int v = 0; v < 2; v++)
        for (int i = 0; i < 6; i++)
          snap_alternative[v][i] = snap_expected[v][i];
    end
    snap_known = 1'b0;
  endfunction

  // Expected read data of a register, the bits that are compared, and a second
  // value that is also correct after a snapshot that a ring reset cut
  function automatic void register_value(int unsigned address, output logic [15:0] value,
                                         output logic [15:0] mask, output bit alternative,
                                         output logic [15:0] alt_value);
    int v;
    int index;
    value = '0;
    mask = 16'hFFFF;
    alternative = 1'b0;
    alt_value = '0;
    if (address == 0) begin
      value = 16'(ring_control);
    end else if (address == 1) begin
      value = 16'(ring_min_count);
    end else if (address == 2) begin
      mask = 16'hFFFE;
    end else if (address == 3) begin
      value = 16'h0100;
    end else if ((address >= 'h10 && address <= 'h15) || (address >= 'h18 && address <= 'h1D)) begin
      v = (address >= 'h18) ? 1 : 0;
      index = int'(address) - ((v == 1) ? 'h18 : 'h10);
      if (!snap_known) begin
        mask = '0;
      end else begin
        value = 16'(snap_expected[v][index]);
        if (snap_has_alternative) begin
          mask = '0;
          alternative = 1'b1;
          alt_value = 16'(snap_alternative[v][index]);
        end
      end
    end
  endfunction

  function automatic void request_snapshot();
    for (int v = 0; v < 2; v++)
      for (int i = 0; i < 6; i++) begin
        if (snap_has_alternative) begin
          snap_alternative[v][i] = snap_alternative[v][i] + counters[v][i];
          if (snap_alternative[v][i] > COUNTER_MAX)
            snap_alternative[v][i] = COUNTER_MAX;
        end
        snap_expected[v][i] = counters[v][i];
        counters[v][i] = 0;
      end
    snap_in_progress = 1'b1;
    snap_known = 1'b0;
  endfunction

  // Framing of the byte sampled now, and the register write on byte 3
  function automatic void frame_byte(logic [7:0] value, bit valid);
    if (!valid) begin
      frame_position = -1;
      frame_read_ours = 1'b0;
      return;
    end
    if (frame_position < 0 || frame_position == 3)
      frame_position = 0;
    else
      frame_position++;
    frame_bytes[frame_position] = value;
    if (frame_position == 0)
      frame_read_ours = 1'b0;
    if (frame_position == 1)
      frame_read_ours = (frame_bytes[0] == 8'h2A) && !value[7];
    if (frame_position == 3 && frame_bytes[0] == 8'h2A && frame_bytes[1][7]) begin
      case (frame_bytes[1][6:0])
        7'h00: ring_control = {frame_bytes[3], frame_bytes[2]};
        7'h01: ring_min_count = {frame_bytes[3], frame_bytes[2]};
        7'h02: begin
          if (frame_bytes[2][0])
            request_snapshot();
        end
        default: ;
      endcase
    end
  endfunction

  always @(posedge ring_clk) begin
    logic [15:0] value;
    logic [15:0] mask;
    logic [15:0] alt_value;
    bit          alternative;
    ring_cycle++;
    if (ring_trace)
      $display("RING %0t rst %b in %b %02h out %b %02h expect %b %b %02h", $time, ring_rst_n,
               ring_in_valid, ring_in_data, ring_out_valid, ring_out_data, expect_out_check,
               expect_out_valid, expect_out_data);
    if (checking && !finished) begin
      if (!ring_rst_n) begin
        if (!in_ring_reset) begin
          in_ring_reset = 1'b1;
          ring_reset_edges = 0;
          ring_reset_state();
        end
        ring_reset_edges++;
        ring_release_edges = 0;
        if (ring_out_valid !== 1'b0 && ring_reset_edges > 2)
          fail($sformatf("ring_out_valid is %b during the ring reset", ring_out_valid));
      end else if (in_ring_reset && ring_release_edges < 2) begin
        // The reset synchronizer holds the ring for two more edges, whose bytes are dropped
        ring_release_edges++;
        if (ring_out_valid !== 1'b0)
          fail($sformatf("ring_out_valid is %b at edge %0d after the ring reset's release",
                         ring_out_valid, ring_release_edges));
      end else begin
        in_ring_reset = 1'b0;

        // Output for the byte sampled one ring cycle ago
        if ($isunknown(ring_out_valid))
          fail("ring_out_valid unknown");
        if (expect_out_check) begin
          if (ring_out_valid !== expect_out_valid
              || ((ring_out_data ^ expect_out_data) & expect_out_mask) != 0
              || $isunknown(ring_out_data & expect_out_mask))
            fail($sformatf("ring_out valid %b data %02h, expected valid %b data %02h (mask %02h)",
                           ring_out_valid, ring_out_data, expect_out_valid, expect_out_data,
                           expect_out_mask));
        end else if (ring_out_valid !== 1'b0) begin
          fail("ring_out_valid high in the first ring cycle after the reset");
        end

        // Replies of reads to this block
        if (expect_out_check && expect_reply_byte == 0)
          reply_value[7:0] = ring_out_data;
        if (expect_out_check && expect_reply_byte == 1) begin
          reply_value[15:8] = ring_out_data;
          if (reply_alternative && reply_value !== reply_expected && reply_value !== reply_expected_alt)
            fail($sformatf("ring read gave %04h, expected %04h or %04h after a cut snapshot",
                           reply_value, reply_expected, reply_expected_alt));
          if (frame_bytes[1][6:0] == 7'h02 && reply_value[0] && snap_in_progress) begin
            snap_in_progress = 1'b0;
            snap_known = 1'b1;
            snap_has_alternative = 1'b0;
          end
          last_reply = reply_value;
          replies++;
        end

        // Byte sampled now: framing, register writes and the expected output
        frame_byte(ring_in_data, ring_in_valid);
        expect_out_check = 1'b1;
        expect_out_valid = ring_in_valid;
        expect_out_data = ring_in_data;
        expect_out_mask = 8'hFF;
        expect_reply_byte = -1;
        if (ring_in_valid && frame_read_ours && frame_position == 2) begin
          register_value(frame_bytes[1][6:0], value, mask, alternative, alt_value);
          reply_expected = value;
          reply_mask = mask;
          reply_alternative = alternative;
          reply_expected_alt = alt_value;
        end
        if (ring_in_valid && frame_read_ours && frame_position >= 2) begin
          expect_reply_byte = frame_position - 2;
          expect_out_data = (frame_position == 2) ? reply_expected[7:0] : reply_expected[15:8];
          expect_out_mask = (frame_position == 2) ? reply_mask[7:0] : reply_mask[15:8];
        end
        ring_sampled_valid = ring_in_valid;
        ring_was_out_of_reset = 1'b1;
      end
    end
  end

  // ===========================================================================
  // Drivers: pixels
  // ===========================================================================

  localparam int PM_BLANK   = 0;
  localparam int PM_TEXTURE = 1;
  localparam int PM_CUSTOM  = 2;

  localparam int PF_INTERIOR = 1;
  localparam int PF_LEFT     = 2;
  localparam int PF_ABOVE    = 4;
  localparam int PF_STRICT   = 8;
  localparam int PF_AUTO     = 16;

  int          pixel_mode [2];
  int          pixel_rate_interior [2];
  int          pixel_rate_left [2];
  int          pixel_rate_above [2];
  int          line_length [2];
  int          line_repeat [2];
  int          blank_cycles [2];
  int          pixel_gap_percent [2];
  longint      lines_started [2];
  bit          pixels_running [2];
  int unsigned custom_label [2][1024];
  int unsigned custom_gray [2][1024];
  int unsigned custom_flags [2][1024];
  int unsigned next_label [2][1024];
  int unsigned next_gray [2][1024];
  int unsigned next_flags [2][1024];
  bit          custom_pending [2];

  // Free by the segmenter's rule; usable also keeps off labels a test holds
  function automatic bit label_free(int v, int label);
    return !seg_wait[v][label] && !busy_seen[v][label];
  endfunction

  function automatic bit usable(int v, int label);
    return label_free(v, label) && !reserved[v][label];
  endfunction

  function automatic int pick_usable(int v);
    int candidates [16];
    int count;
    count = 0;
    for (int label = 0; label < 16; label++)
      if (usable(v, label)) begin
        candidates[count] = label;
        count++;
      end
    if (count == 0)
      return -1;
    return candidates[draw(RNG_PIXEL + v, count)];
  endfunction

  // Flags of the next line are set only where counting is certain either way
  function automatic bit next_line_certain(int v);
    if (pixels_unsettled)
      return 1'b0;
    if (cstate[v] == CS_SOLS && ambiguous[v] && (sol_index[v] == 1 || sol_index[v] == 2))
      return 1'b0;
    return 1'b1;
  endfunction

  task automatic drive_idle_pixel(int v);
    pix_valid[v] = 1'b0;
    pix_sol[v] = draw(RNG_PIXEL + v, 2) != 0;
    pix_gray[v] = 8'(draw(RNG_PIXEL + v, 256));
    pix_label[v] = 4'(draw(RNG_PIXEL + v, 16));
    pix_same_left[v] = draw(RNG_PIXEL + v, 2) != 0;
    pix_same_above[v] = draw(RNG_PIXEL + v, 2) != 0;
    pix_interior[v] = draw(RNG_PIXEL + v, 2) != 0;
  endtask

  task automatic pixel_driver(int v);
    int          segment_left;
    int          segment_label;
    int          segment_texture;
    int unsigned segment_base;
    int          segment_start;
    int          length;
    int          label;
    int unsigned gray;
    int unsigned flags;
    bit          flags_allowed;
    longint      line_number;
    line_number = 0;
    forever begin
      if (!pixels_running[v]) begin
        @(negedge clk);
        drive_idle_pixel(v);
        continue;
      end
      length = line_length[v];
      if (line_repeat[v] > 0)
        line_repeat[v]--;
      else
        line_length[v] = COLUMNS;
      segment_left = 0;
      segment_label = 0;
      segment_texture = 0;
      segment_base = 0;
      segment_start = 0;
      for (int x = 0; x < length; x++) begin
        @(negedge clk);
        if (x == 0) begin
          if (custom_pending[v]) begin
            for (int i = 0; i < COLUMNS; i++) begin
              custom_label[v][i] = next_label[v][i];
              custom_gray[v][i] = next_gray[v][i];
              custom_flags[v][i] = next_flags[v][i];
            end
            custom_pending[v] = 1'b0;
          end
          flags_allowed = next_line_certain(v);
          lines_started[v]++;
          line_number++;
        end

        // Label, gray level and flags
        if (pixel_mode[v] == PM_CUSTOM && x < COLUMNS && !(custom_flags[v][x] & PF_AUTO)) begin
          label = custom_label[v][x];
          gray = custom_gray[v][x];
          flags = custom_flags[v][x];
          if (!(flags & PF_STRICT) && !label_free(v, label))
            label = pick_usable(v);
        end else begin
          if (segment_left == 0 || !usable(v, segment_label)) begin
            segment_left = 16 + draw(RNG_PIXEL + v, 144);
            segment_label = pick_usable(v);
            segment_texture = draw(RNG_PIXEL + v, 5);
            segment_base = draw(RNG_PIXEL + v, 256);
            segment_start = x;
          end
          segment_left--;
          label = segment_label;
          case (segment_texture)
            0: gray = draw(RNG_PIXEL + v, 256);
            1: gray = (draw(RNG_PIXEL + v, 16) == 0) ? (segment_base + 255) % 256 : segment_base;
            2: gray = (segment_base + 3 * (x - segment_start)) % 256;
            3: gray = ((x / 4) % 2 == 1) ? segment_base : (segment_base + 64) % 256;
            default: gray = (segment_base + 8 * int'(line_number % 32)) % 256;
          endcase
          flags = 0;
          if (pixel_mode[v] != PM_BLANK) begin
            if (draw(RNG_PIXEL + v, 256) < pixel_rate_interior[v])
              flags |= PF_INTERIOR;
            if (draw(RNG_PIXEL + v, 256) < pixel_rate_left[v])
              flags |= PF_LEFT;
            if (draw(RNG_PIXEL + v, 256) < pixel_rate_above[v])
              flags |= PF_ABOVE;
          end
        end
        if (label < 0) begin
          stimulus_fault($sformatf("%s has no usable label for a pixel", view_name(v)));
          label = 0;
        end
        if (!flags_allowed)
          flags = 0;
        pix_valid[v] = 1'b1;
        pix_sol[v] = (x == 0);
        pix_gray[v] = 8'(gray);
        pix_label[v] = 4'(label);
        pix_interior[v] = (flags & PF_INTERIOR) != 0;
        pix_same_left[v] = (flags & PF_LEFT) != 0;
        pix_same_above[v] = (flags & PF_ABOVE) != 0;
        @(negedge clk);
        drive_idle_pixel(v);
        // Pixels may come further apart than every other cycle
        if (pixel_gap_percent[v] > 0 && draw(RNG_PIXEL + v, 100) < pixel_gap_percent[v])
          repeat (1 + draw(RNG_PIXEL + v, 3)) begin
            @(negedge clk);
            drive_idle_pixel(v);
          end
      end
      repeat (blank_cycles[v]) begin
        @(negedge clk);
        drive_idle_pixel(v);
      end
    end
  endtask

  // ===========================================================================
  // Drivers: events
  // ===========================================================================

  localparam logic [2:0] EK_EXPLICIT    = 3'd0;
  localparam logic [2:0] EK_WAIT_LABELS = 3'd1;
  localparam logic [2:0] EK_AUTO_MERGE  = 3'd2;
  localparam logic [2:0] EK_AUTO_CLOSE  = 3'd3;

  typedef struct packed {
    logic [2:0]  kind;
    logic        close;
    logic [3:0]  a;
    logic [3:0]  b;
    logic [15:0] tag;
    logic [15:0] gap;
    logic [2:0]  align;
    logic [10:0] column;
  } request_t;

  localparam int AL_ANY          = 0;
  localparam int AL_PIXEL        = 1;
  localparam int AL_BETWEEN      = 2;
  localparam int AL_COLUMN       = 3;
  localparam int AL_COLUMN_EARLY = 4;
  localparam int AL_COLUMN_LATE  = 5;

  request_t    requests [2][$];
  bit          event_gate [2];
  longint      events_offered [2];
  longint      events_transferred [2];
  longint      events_lost [2];
  int          auto_wait [2];

  // Segmenter with registered outputs: it offers an event only where it saw
  // evt_ready high segmenter_latency edges earlier, and takes every offer as
  // sent. At 0 it holds evt_valid until the transfer.
  int          segmenter_latency;
  logic [7:0]  ready_history [2];

  // Pick labels for an automatic event; returns 0 while none are eligible
  function automatic bit resolve_auto(int v, ref request_t request);
    int candidates [16];
    int count;
    int second;
    count = 0;
    for (int label = 0; label < 16; label++)
      if (usable(v, label) && (ncount[v][label] >= clk_min_count || auto_wait[v] > 400)) begin
        candidates[count] = label;
        count++;
      end
    if (count == 0)
      return 1'b0;
    if (request.kind == EK_AUTO_CLOSE) begin
      request.close = 1'b1;
      request.a = 4'(candidates[draw(RNG_EVENT + v, count)]);
      request.b = 4'(draw(RNG_EVENT + v, 16));
      return 1'b1;
    end
    request.close = 1'b0;
    request.b = 4'(candidates[draw(RNG_EVENT + v, count)]);
    count = 0;
    for (int label = 0; label < 16; label++)
      if (usable(v, label) && label != request.b) begin
        candidates[count] = label;
        count++;
      end
    if (count == 0)
      return 1'b0;
    second = candidates[draw(RNG_EVENT + v, count)];
    request.a = 4'(second);
    return 1'b1;
  endfunction

  task automatic event_driver(int v);
    request_t request;
    int       gap_count;
    bit       ready_to_offer;
    gap_count = 0;
    forever begin
      @(negedge clk);
      if (evt_valid[v]) begin
        if (segmenter_latency == 0 && !xfer_flag[v])
          continue;
        if (xfer_flag[v]) begin
          events_transferred[v]++;
        end else begin
          events_lost[v]++;
          mark_done(offer_tag[v], cycle);
          fail($sformatf("%s event (close %0b, A %0d, B %0d) offered with evt_ready low is lost",
                         view_name(v), evt_close[v], evt_a[v], evt_b[v]));
        end
        xfer_flag[v] = 1'b0;
        evt_valid[v] = 1'b0;
      end
      evt_close[v] = draw(RNG_EVENT + v, 2) != 0;
      evt_a[v] = 4'(draw(RNG_EVENT + v, 16));
      evt_b[v] = 4'(draw(RNG_EVENT + v, 16));
      if (requests[v].size() == 0 || !event_gate[v] || control_unsettled)
        continue;
      if (segmenter_latency > 0 && !ready_history[v][segmenter_latency - 1])
        continue;
      request = requests[v][0];
      if (gap_count < int'(request.gap)) begin
        gap_count++;
        continue;
      end
      ready_to_offer = 1'b1;
      case (request.kind)
        EK_WAIT_LABELS: begin
          if (!label_free(v, request.a) || (!request.close && !label_free(v, request.b)))
            ready_to_offer = 1'b0;
        end
        EK_AUTO_MERGE, EK_AUTO_CLOSE: begin
          ready_to_offer = resolve_auto(v, request);
          if (!ready_to_offer)
            auto_wait[v]++;
        end
        default: ;
      endcase
      // Alignment with the pixel stream. The event is sampled at the edge numbered
      // cycle, and column is the column of the next pixel.
      case (int'(request.align))
        AL_PIXEL:        ready_to_offer &= (last_pixel[v] == cycle - 2);
        AL_BETWEEN:      ready_to_offer &= (last_pixel[v] == cycle - 1);
        AL_COLUMN:       ready_to_offer &= (last_pixel[v] == cycle - 2 && column[v] == request.column);
        AL_COLUMN_EARLY: ready_to_offer &= (last_pixel[v] == cycle - 1 && column[v] == request.column);
        AL_COLUMN_LATE:  ready_to_offer &= (last_pixel[v] == cycle - 1 && column[v] == request.column + 1);
        default: ;
      endcase
      if (!ready_to_offer)
        continue;
      auto_wait[v] = 0;
      gap_count = 0;
      void'(requests[v].pop_front());
      evt_valid[v] = 1'b1;
      evt_close[v] = request.close;
      evt_a[v] = request.a;
      evt_b[v] = request.b;
      offer_tag[v] = int'(request.tag);
      events_offered[v]++;
      if (workload_tracking && request.tag != 0 && request.tag < 64 && line_first_offer[request.tag] < 0)
        line_first_offer[request.tag] = cycle;
    end
  endtask

  function automatic void queue_event(int v, logic [2:0] kind, bit close, int a, int b,
                                      int tag = 0, int gap = 0, int align = 0, int at_column = 0);
    request_t request;
    request.kind = kind;
    request.close = close;
    request.a = 4'(a);
    request.b = 4'(b);
    request.tag = 16'(tag);
    request.gap = 16'(gap);
    request.align = 3'(align);
    request.column = 11'(at_column);
    requests[v].push_back(request);
    if (workload_tracking && tag > 0 && tag < 64)
      line_events[tag]++;
  endfunction

  // ===========================================================================
  // Drivers: descriptor ready and resets
  // ===========================================================================

  localparam int DR_HIGH   = 0;
  localparam int DR_LOW    = 1;
  localparam int DR_RANDOM = 2;
  localparam int DR_STALL  = 3;

  int ready_mode;
  int ready_percent;
  int stall_beat;
  int stall_length;
  int stall_count;

  initial begin
    desc_ready = 1'b0;
    stall_count = 0;
    forever begin
      @(negedge clk);
      case (ready_mode)
        DR_HIGH: desc_ready = 1'b1;
        DR_LOW: desc_ready = 1'b0;
        DR_STALL: begin
          // Hold one chosen beat for a while, then let it go
          if (desc_valid && beat_index == stall_beat && stall_count < stall_length) begin
            stall_count++;
            desc_ready = 1'b0;
          end else begin
            if (beat_index != stall_beat)
              stall_count = 0;
            desc_ready = 1'b1;
          end
        end
        default: desc_ready = draw(RNG_READY, 100) < ready_percent;
      endcase
    end
  end

  task automatic pulse_reset(bit clk_domain, bit ring_domain, real length_ns = 400.0);
    if (clk_domain)
      rst_n = 1'b0;
    if (ring_domain)
      ring_rst_n = 1'b0;
    #(length_ns);
    if (clk_domain)
      rst_n = 1'b1;
    if (ring_domain)
      ring_rst_n = 1'b1;
  endtask

  // Releases the resets between two ring_clk edges once they have been held for
  // 400 ns. A released ring gets two bytes that its reset synchronizer must drop
  // (taken, they would start a MIN_COUNT write) and then a VERSION read.
  task automatic release_with_access(bit clk_domain, bit ring_domain, realtime asserted_at);
    logic [7:0] bytes [6];
    int         replies_before;
    bytes = '{8'h2A, 8'h81, 8'h2A, 8'h03, 8'h00, 8'h00};
    replies_before = replies;
    release_offered[0] = 1'b0;
    release_offered[1] = 1'b0;
    @(negedge ring_clk);
    while ($realtime < asserted_at + 400.0)
      @(negedge ring_clk);
    for (int i = 0; i < 6; i++) begin
      if (ring_domain) begin
        ring_in_valid = 1'b1;
        ring_in_data = bytes[i];
      end
      if (i == 0) begin
        #5.0;
        if (clk_domain)
          rst_n = 1'b1;
        if (ring_domain)
          ring_rst_n = 1'b1;
      end
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'(draw(RNG_RING, 256));
    ring_idle(2);
    if (ring_domain && (replies != replies_before + 1 || last_reply != 16'h0100))
      fail($sformatf("VERSION read after the ring reset: %0d replies, last %04h",
                     replies - replies_before, last_reply));
    if (clk_domain && !(release_offered[0] && release_offered[1]))
      stimulus_fault("no event offered in the first cycle after the clk reset");
  endtask

  // Closes of empty labels, offered in both views across a clk reset's release
  task automatic offer_at_release();
    clear_requests();
    for (int v = 0; v < 2; v++)
      queue_event(v, EK_EXPLICIT, 1'b1, 13 + v, 0);
  endtask

  // ===========================================================================
  // Drivers: ring frames
  // ===========================================================================

  task automatic ring_frame(logic [7:0] b0, logic [7:0] b1, logic [7:0] b2, logic [7:0] b3,
                            bit gap_after = 1'b1);
    logic [7:0] bytes [4];
    bytes[0] = b0;
    bytes[1] = b1;
    bytes[2] = b2;
    bytes[3] = b3;
    for (int i = 0; i < 4; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
    end
    if (gap_after) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 8'(draw(RNG_RING, 256));
    end
  endtask

  task automatic ring_idle(int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 8'(draw(RNG_RING, 256));
    end
  endtask

  // Control writes close the event gate until the clk copy has surely settled
  task automatic ring_write(int unsigned address, int unsigned value);
    bit control;
    control = (address == 0 || address == 1);
    if (control) begin
      @(posedge clk);
      #1.0;
      control_unsettled = 1'b1;
      if (address == 0 && value[1:0] != ring_control[1:0])
        pixels_unsettled = 1'b1;
      wait (evt_valid == 2'b00);
    end
    ring_frame(8'h2A, 8'h80 | 8'(address), 8'(value), 8'(value >> 8));
    if (control) begin
      ring_idle(16);
      settle_control();
    end
  endtask

  task automatic ring_read(int unsigned address, output logic [15:0] value);
    int replies_before;
    replies_before = replies;
    ring_frame(8'h2A, 8'(address & 7'h7F), 8'(draw(RNG_RING, 256)), 8'(draw(RNG_RING, 256)));
    ring_idle(2);
    if (replies == replies_before)
      fail($sformatf("no reply to a ring read of %02h", address));
    value = last_reply;
  endtask

  // The clk copy follows the ring registers; apply the change to the scoreboard
  function automatic void settle_control();
    for (int v = 0; v < 2; v++) begin
      if (clk_control[v] && !ring_control[v]) begin
        events_on[v] = 1'b0;
        if (cstate[v] == CS_SOLS)
          stop_at_sol[v] = 1'b1;
      end
      if (!clk_control[v] && ring_control[v]) begin
        cstate[v] = CS_WAIT_ENABLE;
        stop_at_sol[v] = 1'b0;
        enable_clear[v] = 1'b1;
        enable_deadline[v] = cycle + 20000;
        events_on[v] = 1'b0;
        clear_view_labels(v);
      end
    end
    clk_control = ring_control;
    clk_min_count = ring_min_count;
    control_unsettled = 1'b0;
    pixels_unsettled = 1'b0;
  endfunction

  task automatic snapshot_flush();
    logic [15:0] value;
    int          polls;
    ring_write(2, 1);
    polls = 0;
    do begin
      ring_read(2, value);
      polls++;
    end while (!value[0] && polls < 20);
    if (!value[0])
      fail("SNAPSHOT never reported complete after a reset");
    snap_has_alternative = 1'b0;
  endtask

  // A SNAPSHOT write followed, with no gap, by a read frame
  task automatic snapshot_then_read(int unsigned address, output logic [15:0] value);
    int replies_before;
    replies_before = replies;
    ring_frame(8'h2A, 8'h82, 8'h01, 8'h00, 1'b0);
    ring_frame(8'h2A, 8'(address & 7'h7F), 8'(draw(RNG_RING, 256)), 8'(draw(RNG_RING, 256)));
    ring_idle(2);
    if (replies == replies_before)
      fail($sformatf("no reply to a ring read of %02h", address));
    value = last_reply;
  endtask

  task automatic snapshot_wait();
    logic [15:0] value;
    int          polls;
    polls = 0;
    do begin
      ring_read(2, value);
      polls++;
    end while (!value[0] && polls < 20);
    if (!value[0])
      fail("SNAPSHOT never reported complete");
  endtask

  task automatic snapshot_check();
    logic [15:0] value;
    int          polls;
    ring_write(2, 1);
    polls = 0;
    do begin
      ring_read(2, value);
      polls++;
    end while (!value[0] && polls < 20);
    if (!value[0])
      fail("SNAPSHOT never reported complete");
    for (int v = 0; v < 2; v++) begin
      for (int i = 0; i < 6; i++) begin
        ring_read(((v == 0) ? 'h10 : 'h18) + i, value);
        if (snap_known && !snap_has_alternative && value != 16'(snap_expected[v][i]))
          fail($sformatf("%s status counter %0d read %0d, expected %0d", view_name(v), i, value,
                         snap_expected[v][i]));
      end
      $display("BENCH snapshot %s: busy pixels %0d, discards %0d, small closes %0d, descriptors %0d, line errors %0d, events while off %0d",
               view_name(v), snap_expected[v][0], snap_expected[v][1], snap_expected[v][2],
               snap_expected[v][3], snap_expected[v][4], snap_expected[v][5]);
    end
  endtask

  // ===========================================================================
  // Test helpers
  // ===========================================================================

  function automatic void step(string name);
    $display("BENCH step %s at cycle %0d", name, cycle);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_lines(int v, int count);
    longint target;
    target = lines_started[v] + count;
    wait (lines_started[v] >= target);
  endtask

  function automatic bit view_idle(int v);
    return requests[v].size() == 0 && !evt_valid[v] && pending[v].size() == 0
           && expected_meta[v].size() == 0;
  endfunction

  task automatic wait_idle(int limit = 60000);
    longint start;
    start = cycle;
    while (!(view_idle(0) && view_idle(1) && beat_index == 0) && cycle - start < limit)
      @(negedge clk);
    if (!(view_idle(0) && view_idle(1) && beat_index == 0))
      fail($sformatf("work did not drain: %0d/%0d requests, %0d/%0d busy, %0d/%0d descriptors",
                     requests[0].size(), requests[1].size(), pending[0].size(), pending[1].size(),
                     expected_meta[0].size(), expected_meta[1].size()));
  endtask

  task automatic wait_view_on(int v, int limit = 30000);
    longint start;
    start = cycle;
    while (cstate[v] != CS_SOLS && cycle - start < limit)
      @(negedge clk);
    if (cstate[v] != CS_SOLS)
      fail($sformatf("%s did not come back on after its enable", view_name(v)));
  endtask

  // Counting is certain from here on in both views
  task automatic wait_counting(int limit = 20000);
    longint start;
    start = cycle;
    while (!(counting_now(0) && counting_now(1)) && cycle - start < limit)
      @(negedge clk);
    if (!(counting_now(0) && counting_now(1)))
      fail("views did not start counting after the bank clear");
  endtask

  function automatic bit counting_now(int v);
    return cstate[v] == CS_SOLS && sol_index[v] >= (ambiguous[v] ? 4 : 3) && !line_uncertain[v];
  endfunction

  // The resets fall after time 0 so that their edges clear the registers at once
  task automatic start_after_reset();
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    checking = 1'b1;
    #400.0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // The clocks stop and the run ends when nothing is left to do, so that the
  // verdict is the last line printed
  task automatic finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    $display("BENCH summary: %0d descriptors, %0d/%0d closes without a descriptor, %0d/%0d discards, %0d/%0d busy pixels",
             descriptors_seen, closes_small[0], closes_small[1], events_discarded[0], events_discarded[1],
             pixels_busy[0], pixels_busy[1]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors, %0d of them faults of the stimulus)", errors, stimulus_faults);
  endtask

  // ===========================================================================
  // Arithmetic self-check against the model's vectors
  // ===========================================================================

  logic [7:0]   file_codes [256];
  logic [11:0]  file_log2 [64];
  logic [43:0]  file_fractions [2048];
  logic [159:0] file_quotients [2048];
  logic [47:0]  file_log2_vectors [1024];
  logic [95:0]  file_features [4096];
  logic [63:0]  file_descriptors [8192];

  task automatic check_arithmetic();
    int          bad;
    int          records;
    int unsigned counts [64];
    int unsigned lbp [64];
    int unsigned pair0 [64];
    int unsigned pair90 [64];
    features_t   f;
    beat_t       beats [BEATS];
    logic [63:0] head;
    bad = 0;
    // All ones marks the end: no vector of any file has that value
    for (int i = 0; i < 2048; i++) begin
      file_fractions[i] = '1;
      file_quotients[i] = '1;
    end
    for (int i = 0; i < 1024; i++)
      file_log2_vectors[i] = '1;
    for (int i = 0; i < 4096; i++)
      file_features[i] = '1;
    for (int i = 0; i < 8192; i++)
      file_descriptors[i] = '1;
    $readmemh("tests/cases/lbp_codes.hex", file_codes);
    $readmemh("tests/cases/log2_table.hex", file_log2);
    $readmemh("tests/cases/fraction_vectors.hex", file_fractions);
    $readmemh("tests/cases/quotient_vectors.hex", file_quotients);
    $readmemh("tests/cases/log2_vectors.hex", file_log2_vectors);
    $readmemh("tests/cases/feature_vectors.hex", file_features);
    $readmemh("tests/cases/descriptor_vectors.hex", file_descriptors);

    for (int i = 0; i < 256; i++)
      if (file_codes[i] !== 8'(lbp_code[i])) begin
        bad++;
        fail($sformatf("LBP code of %02h: model %0d, bench %0d", i, file_codes[i], lbp_code[i]));
      end
    for (int i = 0; i < 64; i++)
      if (file_log2[i] !== 12'(log2_part[i])) begin
        bad++;
        fail($sformatf("T(%0d): model %0d, bench %0d", i, file_log2[i], log2_part[i]));
      end

    records = 0;
    for (int i = 0; i < 2048 && !(&file_fractions[i]); i++) begin
      records++;
      if (8'(fraction(file_fractions[i][23:8], file_fractions[i][43:24])) !== file_fractions[i][7:0]) begin
        bad++;
        fail($sformatf("fraction of b %0d, N %0d: model %0d, bench %0d", file_fractions[i][23:8],
                       file_fractions[i][43:24], file_fractions[i][7:0],
                       fraction(file_fractions[i][23:8], file_fractions[i][43:24])));
      end
    end
    if (records < 500)
      fail($sformatf("only %0d fraction vectors read", records));

    records = 0;
    for (int i = 0; i < 2048 && !(&file_quotients[i]); i++) begin
      records++;
      if (64'(quotient(wide_t'(file_quotients[i][159:96]), wide_t'(file_quotients[i][95:72]),
                       file_quotients[i][71:64])) !== file_quotients[i][63:0]) begin
        bad++;
        fail($sformatf("Q(%0d, %0d, %0d): model %0d, bench %0d", file_quotients[i][159:96],
                       file_quotients[i][95:72], file_quotients[i][71:64], file_quotients[i][63:0],
                       quotient(wide_t'(file_quotients[i][159:96]), wide_t'(file_quotients[i][95:72]),
                                file_quotients[i][71:64])));
      end
    end
    if (records < 500)
      fail($sformatf("only %0d quotient vectors read", records));

    records = 0;
    for (int i = 0; i < 1024 && !(&file_log2_vectors[i]); i++) begin
      records++;
      if (16'(log2_estimate(wide_t'(file_log2_vectors[i][47:16]))) !== file_log2_vectors[i][15:0]) begin
        bad++;
        fail($sformatf("G(%0d): model %0d, bench %0d", file_log2_vectors[i][47:16],
                       file_log2_vectors[i][15:0], log2_estimate(wide_t'(file_log2_vectors[i][47:16]))));
      end
    end
    if (records < 500)
      fail($sformatf("only %0d log2 vectors read", records));

    records = 0;
    for (int r = 0; 65 * r + 64 < 4096 && !(&file_features[65 * r + 64]); r++) begin
      records++;
      for (int i = 0; i < 64; i++)
        counts[i] = int'(file_features[65 * r + i][31:0]);
      f = features(counts);
      if ({f.count, f.entropy, f.homogeneity, f.energy, f.contrast} !== file_features[65 * r + 64]) begin
        bad++;
        fail($sformatf("features of record %0d: model %024h, bench %08h%04h%04h%04h%04h", r,
                       file_features[65 * r + 64], f.count, f.entropy, f.homogeneity, f.energy, f.contrast));
      end
    end
    if (records < 30)
      fail($sformatf("only %0d feature records read", records));

    records = 0;
    for (int r = 0; 204 * r + 203 < 8192 && !(&file_descriptors[204 * r + 203]); r++) begin
      records++;
      head = file_descriptors[204 * r];
      for (int i = 0; i < 64; i++) begin
        lbp[i] = int'(file_descriptors[204 * r + 1 + i]);
        pair0[i] = int'(file_descriptors[204 * r + 65 + i]);
        pair90[i] = int'(file_descriptors[204 * r + 129 + i]);
      end
      make_descriptor(int'(head[47:40]), int'(head[39:32]), int'(head[31:24]), int'(head[23:0]),
                      lbp, pair0, pair90, beats);
      for (int b = 0; b < BEATS; b++)
        if (beats[b] !== file_descriptors[204 * r + 193 + b]) begin
          bad++;
          fail($sformatf("descriptor record %0d beat %0d: model %016h, bench %016h", r, b,
                         file_descriptors[204 * r + 193 + b], beats[b]));
        end
    end
    if (records < 20)
      fail($sformatf("only %0d descriptor records read", records));
    $display("BENCH arithmetic: %0d mismatches against the model's vectors", bad);
  endtask

  // ===========================================================================
  // Scoreboard rules against the model's scenario
  // ===========================================================================

  logic [19:0] file_pixels [5120];
  logic [27:0] file_events [16];
  logic [63:0] file_expected [64];

  task automatic check_scenario();
    int    count;
    int    descriptors;
    int    bad;
    beat_t beat;
    for (int i = 0; i < 5120; i++)
      file_pixels[i] = '1;
    for (int i = 0; i < 16; i++)
      file_events[i] = '1;
    for (int i = 0; i < 64; i++)
      file_expected[i] = '1;
    $readmemh("tests/cases/scenario_pixels.hex", file_pixels);
    $readmemh("tests/cases/scenario_events.hex", file_events);
    $readmemh("tests/cases/scenario_expected.hex", file_expected);

    // Front view from the end of a bank clear, MIN_COUNT 2
    clk_reset_state();
    cstate[0] = CS_SOLS;
    events_on[0] = 1'b1;
    clear_end[0] = -1000;
    clk_min_count = 2;
    count = 0;
    for (int i = 0; i < 5120 && !(&file_pixels[i]); i++) begin
      take_pixel(0, file_pixels[i][15], file_pixels[i][7:0], file_pixels[i][11:8], file_pixels[i][13],
                 file_pixels[i][12], file_pixels[i][14], file_pixels[i][16]);
      count++;
    end
    if (count != 5120)
      fail($sformatf("scenario has %0d pixels, not 5120", count));
    for (int i = 0; i < 16 && !(&file_events[i]); i++)
      take_event(0, file_events[i][24], file_events[i][23:20], file_events[i][19:16],
                 file_events[i][15:0], 0);

    bad = 0;
    descriptors = expected_meta[0].size();
    for (int i = 0; i < BEATS * descriptors; i++) begin
      beat = expected_beats[0][i];
      if (i % BEATS == 0)
        beat[23:16] = 8'(i / BEATS);
      if (beat !== file_expected[i]) begin
        bad++;
        fail($sformatf("scenario beat %0d: model %016h, bench %016h", i, file_expected[i], beat));
      end
    end
    if (!(&file_expected[BEATS * descriptors]))
      fail($sformatf("scenario: the bench gives %0d descriptors, the model more", descriptors));
    for (int i = 0; i < 6; i++) begin
      count = (i == CT_DESC) ? descriptors : int'(counters[0][i]);
      if (64'(count) !== file_expected[BEATS * descriptors + 1 + i]) begin
        bad++;
        fail($sformatf("scenario counter %0d: model %0d, bench %0d", i,
                       file_expected[BEATS * descriptors + 1 + i], count));
      end
    end
    $display("BENCH scenario: %0d descriptors, %0d mismatches against the model", descriptors, bad);
    clk_reset_state();
    for (int v = 0; v < 2; v++) begin
      last_sol[v] = -100000;
      last_pixel[v] = -100000;
      closes_small[v] = 0;
      closes_desc[v] = 0;
      events_discarded[v] = 0;
      pixels_busy[v] = 0;
    end
  endtask

  // ===========================================================================
  // Pixel patterns for the tests
  // ===========================================================================

  localparam int GM_FLAT = 0;
  localparam int GM_ALT  = 1;
  localparam int GM_RAMP = 2;

  function automatic void pattern_auto(int v);
    for (int x = 0; x < COLUMNS; x++) begin
      next_label[v][x] = 0;
      next_gray[v][x] = 0;
      next_flags[v][x] = PF_AUTO;
    end
  endfunction

  function automatic void pattern_fill(int v, int first, int last, int label, int mode,
                                       int unsigned base, int unsigned other, int flags);
    for (int x = first; x <= last; x++) begin
      next_label[v][x] = label;
      case (mode)
        GM_FLAT: next_gray[v][x] = base;
        GM_ALT:  next_gray[v][x] = (x % 2 == 1) ? other : base;
        default: next_gray[v][x] = (base + x - first) % 256;
      endcase
      next_flags[v][x] = flags;
    end
  endfunction

  // The pattern takes effect at the next line start, which this waits for
  task automatic pattern_commit(int v);
    pixel_mode[v] = PM_CUSTOM;
    custom_pending[v] = 1'b1;
    wait (!custom_pending[v]);
  endtask

  task automatic pattern_commit_both();
    pixel_mode[0] = PM_CUSTOM;
    pixel_mode[1] = PM_CUSTOM;
    custom_pending[0] = 1'b1;
    custom_pending[1] = 1'b1;
    wait (!custom_pending[0] && !custom_pending[1]);
  endtask

  // ===========================================================================
  // Common steps
  // ===========================================================================

  task automatic bring_up();
    pixel_mode[0] = PM_TEXTURE;
    pixel_mode[1] = PM_TEXTURE;
    fork
      start_after_reset();
      begin
        pixels_running[0] = 1'b1;
        wait_cycles(7);
        pixels_running[1] = 1'b1;
      end
    join
    wait_counting();
  endtask

  task automatic wait_busy_clear(int v, int label, int limit = 4000);
    longint start;
    start = cycle;
    while ((is_pending(v, label) || seg_wait[v][label]) && cycle - start < limit)
      @(negedge clk);
    if (is_pending(v, label))
      fail($sformatf("%s busy[%0d] still high after %0d cycles", view_name(v), label, limit));
  endtask

  // Every label of a view with counts, closed
  task automatic close_all(int v);
    bit used;
    for (int label = 0; label < 16; label++) begin
      used = ncount[v][label] != 0;
      for (int bank = 0; bank < 3; bank++)
        for (int i = 0; i < 64; i++)
          used |= hist[v][label][bank][i] != 0;
      if (used && !reserved[v][label])
        queue_event(v, EK_WAIT_LABELS, 1'b1, label, 0);
    end
    wait_idle();
  endtask

  task automatic close_and_wait(int v, int label);
    queue_event(v, EK_WAIT_LABELS, 1'b1, label, 0);
    wait_idle();
  endtask

  task automatic set_min_count(int unsigned value);
    ring_write(1, value);
  endtask

  // ===========================================================================
  // Workload: both views at full rate, eight merges a view, eight closes a line
  // ===========================================================================

  task automatic test_workload();
    logic [15:0] plan [16];
    int          closes;
    longint      worst;
    longint      took;
    for (int i = 0; i < 16; i++)
      plan[i] = '1;
    $readmemh("tests/cases/workload_plan.hex", plan);
    bring_up();
    pixel_rate_interior[0] = 200;
    pixel_rate_interior[1] = 200;
    wait_lines(0, 2);
    workload_tracking = 1'b1;
    for (int line = 1; line <= 12; line++) begin
      if (&plan[line - 1]) begin
        fail("workload plan shorter than twelve lines");
        break;
      end
      wait_lines(0, 1);
      for (int v = 0; v < 2; v++) begin
        closes = (v == 0) ? int'(plan[line - 1][15:8]) : int'(plan[line - 1][7:0]);
        for (int i = 0; i < 8; i++) begin
          queue_event(v, EK_AUTO_MERGE, 1'b0, 0, 0, line);
          if (i < closes)
            queue_event(v, EK_AUTO_CLOSE, 1'b1, 0, 0, line);
        end
      end
    end
    wait_idle(30000);

    worst = 0;
    for (int line = 1; line <= 12; line++) begin
      if (line_events[line] != 0)
        fail($sformatf("workload line %0d has %0d events not completed", line, line_events[line]));
      took = line_last_done[line] - line_first_offer[line];
      $display("BENCH workload line %0d: events from cycle %0d to %0d, %0d cycles", line,
               line_first_offer[line], line_last_done[line], took);
      if (took > worst)
        worst = took;
    end
    workload_tracking = 1'b0;
    $display("FIGURE line_event_cycles %0d", worst);
    if (closes_desc[0] + closes_desc[1] < 80)
      fail($sformatf("only %0d closes gave a descriptor", closes_desc[0] + closes_desc[1]));
    snapshot_check();
  endtask

  // ===========================================================================
  // Queue fill: one line's events offered at once in both views
  // ===========================================================================

  task automatic test_queue_fill();
    int     closes [4][2];
    int     most_busy [2];
    bit     both_full;
    longint worst;
    longint took;
    longint start;
    closes = '{'{4, 4}, '{8, 0}, '{0, 8}, '{4, 4}};
    bring_up();
    pixel_rate_interior[0] = 200;
    pixel_rate_interior[1] = 200;
    wait_lines(0, 2);
    step($sformatf("queue_fill: segmenter latency %0d", segmenter_latency));
    workload_tracking = 1'b1;
    measure_latency = 1'b1;
    both_full = 1'b0;
    for (int line = 1; line <= 4; line++) begin
      wait_lines(0, 1);
      for (int v = 0; v < 2; v++) begin
        most_busy[v] = 0;
        for (int i = 0; i < 8; i++) begin
          queue_event(v, EK_AUTO_MERGE, 1'b0, 0, 0, line);
          if (i < closes[line - 1][v])
            queue_event(v, EK_AUTO_CLOSE, 1'b1, 0, 0, line);
        end
      end

      // Both queues hold eight events and run a ninth at one time
      start = cycle;
      while (line_events[line] > 0 && cycle - start < 20000) begin
        @(negedge clk);
        for (int v = 0; v < 2; v++)
          if (pending[v].size() > most_busy[v])
            most_busy[v] = pending[v].size();
        if (pending[0].size() == MAX_BUSY && pending[1].size() == MAX_BUSY)
          both_full = 1'b1;
      end
      wait_idle(30000);
      $display("BENCH queue_fill line %0d: %0d and %0d events, at most %0d and %0d busy labels",
               line, 8 + closes[line - 1][0], 8 + closes[line - 1][1], most_busy[0], most_busy[1]);
    end
    measure_latency = 1'b0;
    if (!both_full)
      stimulus_fault("the two event queues were never full at one time");

    worst = 0;
    for (int line = 1; line <= 4; line++) begin
      if (line_events[line] != 0)
        fail($sformatf("queue_fill line %0d has %0d events not completed", line, line_events[line]));
      took = line_last_done[line] - line_first_offer[line];
      $display("BENCH queue_fill line %0d: events from cycle %0d to %0d, %0d cycles", line,
               line_first_offer[line], line_last_done[line], took);
      if (took > worst)
        worst = took;
    end
    workload_tracking = 1'b0;
    for (int v = 0; v < 2; v++) begin
      $display("BENCH queue_fill %s: %0d events offered, %0d transferred, %0d lost", view_name(v),
               events_offered[v], events_transferred[v], events_lost[v]);
      if (events_offered[v] != events_transferred[v])
        fail($sformatf("%s: %0d events offered but %0d transferred", view_name(v),
                       events_offered[v], events_transferred[v]));
    end
    $display("FIGURE fill_event_cycles %0d", worst);
    $display("FIGURE fill_close_latency_cycles %0d", latency_max);
    if (worst > 2080)
      fail($sformatf("one line's events took %0d cycles, more than the 2,080-cycle line period", worst));
    snapshot_check();
  endtask

  // ===========================================================================
  // Saturation: one object long enough to saturate N, a pair count and bins
  // ===========================================================================

  logic [63:0] file_saturation [1036];

  task automatic test_saturation();
    int          label;
    int          lines;
    int          bad;
    logic [63:0] expected;
    for (int i = 0; i < 1036; i++)
      file_saturation[i] = '1;
    $readmemh("tests/cases/saturation_case.hex", file_saturation);
    if (&file_saturation[1035]) begin
      fail("saturation case file incomplete");
      return;
    end
    label = int'(file_saturation[0][35:32]);
    lines = int'(file_saturation[0][15:0]);
    reserved[0][label] = 1'b1;
    bring_up();

    // The rear view idles, which halves the run time
    pixels_running[1] = 1'b0;

    // Two lines without flags fill the line buffers, then the counted lines
    step($sformatf("saturation: label %0d over %0d lines", label, lines));
    for (int x = 0; x < COLUMNS; x++) begin
      next_label[0][x] = label;
      next_gray[0][x] = int'(file_saturation[1 + x][7:0]);
      next_flags[0][x] = PF_STRICT;
    end
    pattern_commit(0);
    wait_lines(0, 1);
    for (int x = 0; x < COLUMNS; x++)
      next_flags[0][x] = PF_STRICT | PF_INTERIOR | PF_LEFT | PF_ABOVE;
    pattern_commit(0);
    wait_lines(0, lines - 1);
    for (int x = 0; x < COLUMNS; x++)
      next_flags[0][x] = PF_STRICT;
    pattern_commit(0);
    if (ncount[0][label] != COUNT_MAX)
      stimulus_fault($sformatf("label %0d holds N %0d, not saturated", label, ncount[0][label]));

    reserved[0][label] = 1'b0;
    close_and_wait(0, label);

    // The descriptor against the model's, sequence number aside
    bad = 0;
    for (int b = 0; b < BEATS; b++) begin
      expected = file_saturation[1025 + b];
      if (b == 0)
        expected[23:16] = received_beats[0][23:16];
      if (received_beats[b] !== expected) begin
        bad++;
        fail($sformatf("saturation beat %0d: model %016h, design %016h", b, expected, received_beats[b]));
      end
    end
    $display("BENCH saturation: header %016h, last LBP beat %016h, %0d mismatches against the model",
             received_beats[0], received_beats[8], bad);
  endtask

  // ===========================================================================
  // Latency: closes with nothing ahead
  // ===========================================================================

  task automatic test_latency();
    int limit;
    bring_up();
    pixel_rate_interior[0] = 220;
    pixel_rate_interior[1] = 220;
    wait_lines(0, 2);
    measure_latency = 1'b1;
    for (int i = 0; i < 16; i++) begin
      wait_idle();
      wait_cycles(draw(RNG_TEST, 700));
      queue_event(i % 2, EK_AUTO_CLOSE, 1'b1, 0, 0);
      wait_idle();
      if (i % 4 == 3)
        wait_lines(0, 1);
    end
    measure_latency = 1'b0;
    limit = (tda_pkg::LANES == 1) ? 240 : 180;
    $display("FIGURE close_latency_cycles %0d", latency_max);
    $display("FIGURE lanes %0d", tda_pkg::LANES);
    if (latency_max > limit)
      fail($sformatf("close latency %0d cycles, the limit is %0d", latency_max, limit));
    if (closes_desc[0] + closes_desc[1] < 14)
      fail("too few closes gave a descriptor");
    snapshot_check();
  endtask

  // ===========================================================================
  // Stalls: random ready and event timing, a full queue, stalled beats
  // ===========================================================================

  task automatic test_stalls();
    longint start;
    int     contended_before;
    bit     filled [2];
    bring_up();
    pixel_rate_interior[0] = 200;
    pixel_rate_interior[1] = 200;
    wait_lines(0, 1);

    step("stalls: random ready, event and pixel timing");
    pixel_gap_percent[0] = 15;
    pixel_gap_percent[1] = 15;
    ready_mode = DR_RANDOM;
    ready_percent = 50;
    for (int i = 0; i < 120; i++) begin
      for (int v = 0; v < 2; v++)
        if (draw(RNG_TEST, 3) != 0)
          queue_event(v, (draw(RNG_TEST, 3) == 0) ? EK_AUTO_CLOSE : EK_AUTO_MERGE, 1'b0, 0, 0, 0,
                      (draw(RNG_TEST, 4) == 0) ? 0 : draw(RNG_TEST, 160));
      wait_cycles(draw(RNG_TEST, 200));
      if (i == 60)
        ready_percent = 15;
    end
    wait_idle(60000);

    // The first close holds the descriptor unit and the rest wait behind it
    step("stalls: full queue");
    ready_mode = DR_LOW;
    for (int v = 0; v < 2; v++) begin
      filled[v] = 1'b0;
      queue_event(v, EK_AUTO_CLOSE, 1'b1, 0, 0);
      queue_event(v, EK_AUTO_CLOSE, 1'b1, 0, 0);
      for (int i = 0; i < 10; i++)
        queue_event(v, EK_AUTO_MERGE, 1'b0, 0, 0);
    end
    start = cycle;
    while (cycle - start < 3000) begin
      @(negedge clk);
      for (int v = 0; v < 2; v++)
        if (pending[v].size() == MAX_BUSY && !evt_ready[v])
          filled[v] = 1'b1;
    end
    for (int v = 0; v < 2; v++)
      $display("BENCH stalls: %s queue %s (%0d busy, %0d requests waiting)", view_name(v),
               filled[v] ? "filled, ready low" : "never filled", pending[v].size(), requests[v].size());
    ready_mode = DR_HIGH;
    wait_idle();

    step("stalls: closes of both views at once");
    contended_before = contended;
    ready_mode = DR_RANDOM;
    ready_percent = 40;
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 3; i++)
        for (int v = 0; v < 2; v++)
          queue_event(v, EK_AUTO_CLOSE, 1'b1, 0, 0);
      wait_idle();
    end
    ready_mode = DR_HIGH;
    $display("BENCH stalls: %0d headers while a close of the other view was running", contended - contended_before);
    if (contended - contended_before < 6)
      stimulus_fault("the closes of both views did not meet at the descriptor unit");

    step("stalls: a stall at every beat");
    for (int beat = 0; beat < BEATS; beat++) begin
      stall_beat = beat;
      stall_length = 3 + 2 * beat;
      ready_mode = DR_STALL;
      queue_event(beat % 2, EK_AUTO_CLOSE, 1'b1, 0, 0);
      wait_idle();
    end
    ready_mode = DR_HIGH;
    snapshot_check();
  endtask

  // ===========================================================================
  // Hazards, part 1: collisions, busy labels, small counts
  // ===========================================================================

  task automatic test_hazards();
    case (test_part)
      2: hazards_saturation();
      3: hazards_pipeline();
      default: hazards_collisions();
    endcase
  endtask

  task automatic hazards_collisions();
    logic [15:0] value;
    bring_up();
    for (int label = 0; label < 14; label++)
      reserved[0][label] = 1'b1;

    step("hazards: hits on one word from pixels and merges");
    pattern_auto(0);
    pattern_fill(0, 0, 255, 0, GM_FLAT, 8'h70, 0, PF_INTERIOR | PF_LEFT | PF_ABOVE);
    pattern_fill(0, 256, 511, 1, GM_ALT, 8'h70, 8'h50, PF_INTERIOR | PF_LEFT | PF_ABOVE);
    pattern_fill(0, 512, 767, 2, GM_FLAT, 8'h30, 0, PF_INTERIOR | PF_LEFT | PF_ABOVE);
    pattern_commit(0);
    wait_lines(0, 3);
    for (int k = 0; k < 8; k++) begin
      // B joins A while A's flat run hits the same words every other cycle
      wait_lines(0, 1);
      queue_event(0, EK_WAIT_LABELS, 1'b0, 0, 1, 0, 8 + k);
      wait_busy_clear(0, 1);
      // A joins C while C's run is being counted
      wait_lines(0, 1);
      queue_event(0, EK_WAIT_LABELS, 1'b0, 2, 0, 0, 1030 + k);
      wait_busy_clear(0, 0);
    end
    wait_lines(0, 1);
    close_and_wait(0, 0);
    close_and_wait(0, 1);
    close_and_wait(0, 2);

    step("hazards: busy-label pixels");
    pattern_auto(0);
    pattern_fill(0, 0, 511, 3, GM_RAMP, 8'h10, 0, PF_INTERIOR | PF_LEFT | PF_ABOVE | PF_STRICT);
    pattern_commit(0);
    for (int align = 1; align <= 2; align++) begin
      wait_lines(0, 1);
      queue_event(0, EK_EXPLICIT, 1'b1, 3, 0, 0, 200, align);
      wait_lines(0, 2);
    end
    close_and_wait(0, 3);
    if (pixels_busy[0] < 20)
      fail($sformatf("only %0d busy-label pixels were sent", pixels_busy[0]));

    step("hazards: reuse on the first allowed cycle");
    pattern_auto(0);
    pattern_fill(0, 0, 1023, 4, GM_FLAT, 8'h90, 0, PF_INTERIOR | PF_LEFT | PF_ABOVE);
    pattern_commit(0);
    wait_lines(0, 1);
    queue_event(0, EK_EXPLICIT, 1'b1, 4, 0);
    queue_event(0, EK_WAIT_LABELS, 1'b0, 4, 5);
    queue_event(0, EK_WAIT_LABELS, 1'b0, 6, 4);
    queue_event(0, EK_WAIT_LABELS, 1'b1, 4, 0);
    wait_idle();
    wait_lines(0, 1);
    close_and_wait(0, 4);
    close_and_wait(0, 6);

    step("hazards: events that name busy labels");
    pattern_auto(0);
    pattern_fill(0, 0, 255, 7, GM_FLAT, 8'h90, 0, PF_INTERIOR | PF_LEFT | PF_ABOVE);
    pattern_fill(0, 256, 511, 8, GM_RAMP, 8'h20, 0, PF_INTERIOR | PF_LEFT | PF_ABOVE);
    pattern_fill(0, 512, 767, 9, GM_ALT, 8'hF0, 8'h10, PF_INTERIOR | PF_LEFT | PF_ABOVE);
    pattern_commit(0);
    wait_lines(0, 2);
    queue_event(0, EK_EXPLICIT, 1'b0, 7, 8);
    queue_event(0, EK_EXPLICIT, 1'b1, 8, 0);
    queue_event(0, EK_EXPLICIT, 1'b0, 9, 8);
    queue_event(0, EK_EXPLICIT, 1'b0, 8, 9);
    queue_event(0, EK_EXPLICIT, 1'b0, 10, 10);
    queue_event(0, EK_EXPLICIT, 1'b0, 7, 7);
    wait_idle();
    wait_lines(0, 2);
    close_and_wait(0, 9);
    close_and_wait(0, 7);
    if (events_discarded[0] < 5)
      fail($sformatf("only %0d events were discarded", events_discarded[0]));

    step("hazards: N of 0 and 1, MIN_COUNT");
    pattern_auto(0);
    pattern_fill(0, 100, 100, 10, GM_FLAT, 8'h40, 0, PF_INTERIOR);
    pattern_fill(0, 200, 203, 11, GM_RAMP, 8'h40, 0, PF_INTERIOR);
    pattern_fill(0, 300, 304, 12, GM_ALT, 8'h40, 8'hC0, PF_INTERIOR);
    pattern_commit(0);
    pattern_auto(0);
    pattern_commit(0);
    wait_idle();
    set_min_count(0);
    close_and_wait(0, 13);
    set_min_count(1);
    close_and_wait(0, 13);
    if (ncount[0][10] != 1)
      stimulus_fault($sformatf("label 10 holds %0d pixels, not 1", ncount[0][10]));
    close_and_wait(0, 10);
    set_min_count(5);
    close_and_wait(0, 11);
    close_and_wait(0, 12);
    set_min_count(1);

    step("hazards: N of 1000 with a bin of 500");
    pattern_auto(0);
    pattern_fill(0, 96, 349, 6, GM_FLAT, 8'h80, 0, 0);
    pattern_fill(0, 398, 649, 6, GM_RAMP, 1, 0, 0);
    pattern_commit(0);
    wait_lines(0, 1);
    for (int x = 100; x < 350; x++)
      next_flags[0][x] = PF_INTERIOR;
    for (int x = 400; x < 650; x++)
      next_flags[0][x] = PF_INTERIOR;
    pattern_commit(0);
    wait_lines(0, 1);
    for (int x = 96; x < 650; x++)
      next_flags[0][x] = 0;
    pattern_commit(0);
    if (ncount[0][6] != 1000 || hist[0][6][0][57] != 500)
      stimulus_fault($sformatf("label 6 holds N %0d and bin 57 %0d, not 1000 and 500",
                               ncount[0][6], hist[0][6][0][57]));
    close_and_wait(0, 6);

    pattern_auto(0);
    pattern_commit(0);
    for (int label = 0; label < 14; label++)
      reserved[0][label] = 1'b0;
    wait_idle();
    snapshot_check();
  endtask

  // ===========================================================================
  // Hazards, part 3: the bank and event model traces
  // ===========================================================================

  task automatic hazards_pipeline();
    int discards_before;
    int busy_before;
    int descriptors_before;
    int small_before;
    bring_up();
    for (int label = 0; label < 12; label++)
      reserved[0][label] = 1'b1;

    // Gray 0x10 and 0x30 are levels 0 and 1. A flat run of level 0 hits the low
    // half of word 0 in both pair banks and the high half of LBP word 28
    // (code 57). The alternating run hits pair words 0 and 4 in turn, and LBP
    // words 28 and 29, so one pixel's word is followed by another word two
    // cycles later. Label 2 supplies both halves of those words when it is
    // merged, level 0 in its first half and level 1 in its second.
    step("hazards: merge adds three cycles after a pixel of A");
    pattern_auto(0);
    pattern_fill(0, 0, 383, 0, GM_FLAT, 8'h10, 0, PF_INTERIOR | PF_LEFT | PF_ABOVE);
    pattern_fill(0, 384, 767, 1, GM_ALT, 8'h10, 8'h30, PF_INTERIOR | PF_LEFT | PF_ABOVE);
    pattern_fill(0, 768, 895, 2, GM_FLAT, 8'h10, 0, PF_INTERIOR | PF_LEFT | PF_ABOVE);
    pattern_fill(0, 896, 1023, 2, GM_FLAT, 8'h30, 0, PF_INTERIOR | PF_LEFT | PF_ABOVE);
    pattern_commit(0);
    wait_lines(0, 3);
    for (int k = 0; k < 4; k++) begin
      wait_lines(0, 1);
      queue_event(0, EK_WAIT_LABELS, 1'b0, 0, 2, 0, 40 + k);
      wait_lines(0, 1);
      queue_event(0, EK_WAIT_LABELS, 1'b0, 1, 2, 0, 808 + k);
    end
    wait_idle();
    wait_lines(0, 1);
    close_and_wait(0, 0);
    close_and_wait(0, 1);
    close_and_wait(0, 2);

    // The freed label's last counted pixel is sent with its event, one cycle
    // before it or one cycle after it, so the first reads and clears of that
    // label come as close behind its last increments as the design allows
    step("hazards: read and clear right after a pixel of B");
    pattern_auto(0);
    pattern_fill(0, 100, 611, 3, GM_FLAT, 8'h10, 0, PF_INTERIOR | PF_LEFT | PF_ABOVE);
    pattern_fill(0, 700, 800, 4, GM_FLAT, 8'h30, 0, PF_INTERIOR | PF_LEFT | PF_ABOVE);
    pattern_commit(0);
    wait_lines(0, 2);
    for (int align = AL_COLUMN; align <= AL_COLUMN_LATE; align++) begin
      wait_lines(0, 1);
      queue_event(0, EK_WAIT_LABELS, 1'b0, 4, 3, 0, 0, align, 300);
      wait_lines(0, 1);
      queue_event(0, EK_WAIT_LABELS, 1'b1, 3, 0, 0, 0, align, 300);
    end
    wait_idle();
    wait_lines(0, 1);
    close_and_wait(0, 4);

    // Close 5, merge 6 into the busy 5 in the next cycle and close 6 in the
    // cycle after. Label 6 keeps sending pixels while it is busy.
    step("hazards: close, merge into the closed label, close of the merged label");
    pattern_auto(0);
    pattern_fill(0, 100, 300, 5, GM_RAMP, 8'h20, 0, PF_INTERIOR | PF_LEFT | PF_ABOVE);
    pattern_fill(0, 400, 600, 6, GM_ALT, 8'h60, 8'hA0, PF_INTERIOR | PF_LEFT | PF_ABOVE);
    pattern_commit(0);
    wait_lines(0, 2);
    pattern_auto(0);
    pattern_fill(0, 4, 60, 6, GM_ALT, 8'h60, 8'hA0, PF_INTERIOR | PF_LEFT | PF_ABOVE | PF_STRICT);
    pattern_commit(0);
    discards_before = events_discarded[0];
    busy_before = pixels_busy[0];
    queue_event(0, EK_EXPLICIT, 1'b1, 5, 0, 0, 0, AL_COLUMN, 8);
    queue_event(0, EK_EXPLICIT, 1'b0, 5, 6);
    queue_event(0, EK_EXPLICIT, 1'b1, 6, 0);
    pattern_auto(0);
    pattern_commit(0);
    wait_idle();
    if (events_discarded[0] - discards_before != 2)
      stimulus_fault($sformatf("%0d of the three events were discarded, not 2",
                               events_discarded[0] - discards_before));
    if (pixels_busy[0] - busy_before < 20)
      stimulus_fault($sformatf("only %0d pixels of the busy label were sent", pixels_busy[0] - busy_before));
    pattern_auto(0);
    pattern_fill(0, 500, 520, 6, GM_RAMP, 8'h40, 0, PF_INTERIOR | PF_LEFT | PF_ABOVE);
    pattern_commit(0);
    pattern_auto(0);
    pattern_commit(0);
    if (ncount[0][6] != 21)
      stimulus_fault($sformatf("reused label 6 holds %0d pixels, not 21", ncount[0][6]));
    close_and_wait(0, 6);

    // The only interior pixel of label 7 and its close in one cycle, and the
    // close one cycle before and one cycle after that pixel
    step("hazards: first pixel and close in one cycle");
    set_min_count(1);
    descriptors_before = closes_desc[0];
    small_before = closes_small[0];
    for (int align = AL_COLUMN; align <= AL_COLUMN_LATE; align++) begin
      pattern_auto(0);
      pattern_fill(0, 500, 500, 7, GM_FLAT, 8'h40, 0, PF_INTERIOR | PF_STRICT);
      pattern_commit(0);
      queue_event(0, EK_EXPLICIT, 1'b1, 7, 0, 0, 0, align, 500);
      pattern_auto(0);
      pattern_commit(0);
      wait_idle();
      wait_lines(0, 1);
    end
    if (closes_desc[0] - descriptors_before != 2 || closes_small[0] - small_before != 1)
      stimulus_fault("the first-pixel closes did not give two descriptors and one small close");

    for (int label = 0; label < 12; label++)
      reserved[0][label] = 1'b0;
    wait_idle();
    snapshot_check();
  endtask

  // ===========================================================================
  // Hazards, part 2: saturated counts and a saturated status counter
  // ===========================================================================

  task automatic hazards_saturation();
    longint lines_before;
    int     flood;
    bring_up();
    for (int label = 0; label < 3; label++) begin
      reserved[0][label] = 1'b1;
      reserved[1][label] = 1'b1;
    end
    pattern_auto(0);
    pattern_fill(0, 0, 599, 0, GM_FLAT, 8'h90, 0, PF_INTERIOR | PF_LEFT | PF_ABOVE);
    pattern_fill(0, 600, 1023, 1, GM_FLAT, 8'h90, 0, PF_INTERIOR | PF_LEFT | PF_ABOVE);
    pattern_auto(1);
    pattern_fill(1, 0, 1023, 2, GM_FLAT, 8'h90, 0, PF_INTERIOR | PF_LEFT | PF_ABOVE);
    pattern_commit_both();

    step("hazards: saturation");
    lines_before = lines_started[1];
    flood = 0;
    while (lines_started[1] < lines_before + 67) begin
      @(negedge clk);
      if (requests[0].size() < 4 && flood < 70000) begin
        queue_event(0, EK_EXPLICIT, 1'b0, 5, 5);
        flood++;
      end
    end
    pattern_auto(0);
    pattern_auto(1);
    pattern_commit_both();
    wait_idle();
    if (hist[1][2][0][57] != BIN_MAX || hist[0][0][0][57] + hist[0][1][0][57] <= BIN_MAX)
      stimulus_fault("saturation run did not reach 65,535");

    queue_event(0, EK_WAIT_LABELS, 1'b0, 0, 1);
    wait_idle();

    // Each label of both views holds a count above 65,535 in turn
    step("hazards: a large count merged through every label");
    pixel_mode[0] = PM_BLANK;
    pixel_mode[1] = PM_BLANK;
    for (int i = 1; i < 16; i++) begin
      queue_event(0, EK_WAIT_LABELS, 1'b0, i, i - 1);
      queue_event(1, EK_WAIT_LABELS, 1'b0, (i + 2) % 16, (i + 1) % 16);
    end
    wait_idle();
    if (ncount[0][15] <= BIN_MAX || ncount[1][1] <= BIN_MAX)
      stimulus_fault("the merged counts are not above 65,535");
    close_and_wait(0, 15);
    close_and_wait(1, 1);
    for (int label = 0; label < 3; label++) begin
      reserved[0][label] = 1'b0;
      reserved[1][label] = 1'b0;
    end
    snapshot_check();
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic traffic_on();
    pixel_mode[0] = PM_TEXTURE;
    pixel_mode[1] = PM_TEXTURE;
    ready_mode = DR_RANDOM;
    ready_percent = 60;
  endtask

  task automatic random_events(int count);
    for (int i = 0; i < count; i++)
      for (int v = 0; v < 2; v++)
        queue_event(v, (draw(RNG_TEST, 2) == 0) ? EK_AUTO_CLOSE : EK_AUTO_MERGE, 1'b0, 0, 0, 0,
                    draw(RNG_TEST, 100));
  endtask

  task automatic clear_requests();
    requests[0].delete();
    requests[1].delete();
  endtask

  task automatic test_resets();
    logic [15:0] value;
    realtime     asserted;
    real         offset;
    int          min_value;

    step("resets: random start, both resets, first-cycle access");
    pixel_mode[0] = PM_TEXTURE;
    pixel_mode[1] = PM_TEXTURE;
    pixels_running[0] = 1'b1;
    pixels_running[1] = 1'b1;
    ready_mode = DR_RANDOM;
    ready_percent = 50;
    queue_event(0, EK_EXPLICIT, 1'b1, 3, 0);
    queue_event(1, EK_EXPLICIT, 1'b0, 4, 5);
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    checking = 1'b1;
    release_with_access(1'b1, 1'b1, $realtime);
    wait_counting();
    wait_idle();

    step("resets: clk reset alone, cutting a descriptor");
    set_min_count(2);
    traffic_on();
    wait_lines(0, 1);
    random_events(6);
    ready_mode = DR_HIGH;
    for (int i = 0; i < 20000 && beat_index != 4; i++)
      @(negedge clk);
    ready_mode = DR_LOW;
    wait_cycles(5);
    #2.1;
    rst_n = 1'b0;
    asserted = $realtime;
    offer_at_release();
    release_with_access(1'b1, 1'b0, asserted);
    if (descriptors_cut != 1)
      stimulus_fault("the clk reset did not cut a descriptor");
    ready_mode = DR_HIGH;
    ring_read(0, value);
    ring_read(1, value);
    if (value != 16'd2)
      fail($sformatf("MIN_COUNT read %0d after the clk reset, expected 2", value));
    wait_counting();
    random_events(4);
    wait_idle();
    // MIN_COUNT 2 must hold in the clk domain after its reset
    pattern_auto(0);
    pattern_fill(0, 50, 50, 14, GM_FLAT, 8'h40, 0, PF_INTERIOR);
    pattern_fill(0, 60, 61, 15, GM_FLAT, 8'h40, 0, PF_INTERIOR);
    reserved[0][14] = 1'b1;
    reserved[0][15] = 1'b1;
    pattern_commit(0);
    pattern_auto(0);
    pattern_commit(0);
    reserved[0][14] = 1'b0;
    reserved[0][15] = 1'b0;
    close_and_wait(0, 14);
    close_and_wait(0, 15);

    step("resets: ring reset alone");
    random_events(8);
    wait_cycles(300);
    fork
      ring_frame(8'h2A, 8'h03, 8'h00, 8'h00);
      begin
        @(posedge ring_clk);
        @(posedge ring_clk);
        #7.0;
        control_unsettled = 1'b1;
        ring_rst_n = 1'b0;
        asserted = $realtime;
      end
    join
    release_with_access(1'b0, 1'b1, asserted);
    ring_idle(8);
    wait (evt_valid == 2'b00);
    settle_control();
    ring_read(1, value);
    if (value != 16'd1)
      fail($sformatf("MIN_COUNT read %0d after the ring reset, expected 1", value));
    wait_idle();

    step("resets: both together");
    random_events(8);
    wait_cycles(500);
    #4.4;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    asserted = $realtime;
    offer_at_release();
    release_with_access(1'b1, 1'b1, asserted);
    wait_counting();
    wait_idle();

    // MIN_COUNT alternates between 0 and 1, so that a close of an empty label shows
    // which value the clk domain holds after each reset
    step("resets: control crossing");
    reserved[0][15] = 1'b1;
    for (int kind = 0; kind < 3; kind++) begin
      for (int k = 0; k < 24; k++) begin
        min_value = k % 2;
        @(posedge clk);
        #1.0;
        control_unsettled = 1'b1;
        wait (evt_valid == 2'b00);
        ring_frame(8'h2A, 8'h81, 8'(min_value), 8'h00, 1'b0);
        wait_cycles(k);
        offset = 0.7 + 1.9 * (k % 6);
        #(offset);
        pulse_reset(kind != 1, kind != 0);
        ring_idle(16);
        wait (cstate[0] != CS_WAIT_CLEAR && cstate[1] != CS_WAIT_CLEAR);
        settle_control();
        close_and_wait(0, 15);
      end
    end
    reserved[0][15] = 1'b0;
    set_min_count(1);

    step("resets: snapshot crossing");
    for (int kind = 0; kind < 2; kind++) begin
      for (int k = 0; k < 12; k++) begin
        queue_event(0, EK_EXPLICIT, 1'b0, 12, 12);
        queue_event(1, EK_EXPLICIT, 1'b0, 13, 13);
        wait_idle();
        ring_frame(8'h2A, 8'h82, 8'h01, 8'h00, 1'b0);
        wait_cycles(k);
        #(0.9 + 1.3 * (k % 5));
        if (kind == 0)
          control_unsettled = 1'b1;
        pulse_reset(kind == 1, kind == 0);
        ring_idle(16);
        wait (cstate[0] != CS_WAIT_CLEAR && cstate[1] != CS_WAIT_CLEAR);
        settle_control();
        // Whether the cut snapshot was taken is open, so the next one only has to
        // complete, and the one after gives exact counts
        snapshot_flush();
        queue_event(0, EK_EXPLICIT, 1'b0, 11, 11);
        wait_idle();
        snapshot_check();
      end
    end

    // A request waits while the clk domain is in reset, and a write while one
    // waits is held. Three writes reach the held case for either parity of the
    // request toggle. The counters were cleared by the reset, so every snapshot
    // taken after it reads 0.
    step("resets: snapshot writes during a clk reset");
    wait_idle();
    rst_n = 1'b0;
    asserted = $realtime;
    offer_at_release();
    for (int i = 0; i < 3; i++)
      ring_frame(8'h2A, 8'h82, 8'h01, 8'h00, 1'b0);
    ring_idle(1);
    release_with_access(1'b1, 1'b0, asserted);
    snapshot_wait();
    for (int v = 0; v < 2; v++)
      for (int i = 0; i < 6; i++) begin
        ring_read(((v == 0) ? 'h10 : 'h18) + i, value);
        if (value != 16'h0)
          fail($sformatf("%s status counter %0d read %0d after snapshots written in a clk reset",
                         view_name(v), i, value));
      end
    wait_counting();
    wait_idle();
    snapshot_check();

    step("resets: ring frame cut");
    fork
      ring_frame(8'h2A, 8'h81, 8'h07, 8'h00);
      begin
        @(posedge ring_clk);
        @(posedge ring_clk);
        #11.0;
        control_unsettled = 1'b1;
        pulse_reset(1'b0, 1'b1);
      end
    join
    ring_idle(16);
    settle_control();
    ring_read(1, value);
    if (value != 16'd1)
      fail($sformatf("MIN_COUNT read %0d after a write cut by the ring reset", value));
    control_unsettled = 1'b1;
    fork
      ring_frame(8'h2A, 8'h81, 8'h01, 8'h00);
      begin
        @(posedge ring_clk);
        @(posedge ring_clk);
        #11.0;
        pulse_reset(1'b1, 1'b0);
      end
    join
    ring_idle(16);
    wait (cstate[0] != CS_WAIT_CLEAR && cstate[1] != CS_WAIT_CLEAR);
    settle_control();
    wait_counting();
    random_events(6);
    wait_idle();
    snapshot_check();
  endtask

  // ===========================================================================
  // Ring: registers, forwarding, status counters, view enables
  // ===========================================================================

  task automatic test_ring();
    logic [15:0] value;
    int          open_label;
    int          busy_before;
    bit          in_progress;
    bring_up();

    step("ring: registers");
    ring_read(3, value);
    ring_read(0, value);
    ring_read(1, value);
    ring_read(2, value);
    ring_read('h04, value);
    ring_read('h0F, value);
    ring_read('h16, value);
    ring_read('h1F, value);
    ring_read('h7F, value);
    set_min_count(16'h1234);
    ring_read(1, value);
    set_min_count(1);
    ring_frame(8'h2A, 8'h83, 8'h55, 8'hAA);
    ring_frame(8'h2A, 8'h90, 8'h55, 8'hAA);
    ring_frame(8'h2A, 8'h85, 8'h55, 8'hAA);
    ring_read(3, value);
    ring_read('h10, value);
    ring_read(5, value);

    step("ring: forwarding and framing");
    ring_frame(8'h2B, 8'h81, 8'h00, 8'h00);
    ring_frame(8'h00, 8'h01, 8'h12, 8'h34);
    ring_frame(8'hFF, 8'h80, 8'h00, 8'h00, 1'b0);
    ring_frame(8'h2A, 8'h03, 8'h00, 8'h00, 1'b0);
    ring_frame(8'h2A, 8'h01, 8'h00, 8'h00);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = 8'h2A;
    @(negedge ring_clk);
    ring_in_data = 8'h81;
    ring_idle(2);
    ring_frame(8'h2A, 8'h01, 8'h00, 8'h00);
    ring_read(1, value);
    if (value != 16'd1)
      fail($sformatf("a partial frame changed MIN_COUNT to %0d", value));
    for (int i = 0; i < 8; i++)
      ring_frame(8'(draw(RNG_RING, 256)) | 8'h01, 8'(draw(RNG_RING, 256)), 8'(draw(RNG_RING, 256)),
                 8'(draw(RNG_RING, 256)), draw(RNG_RING, 2) != 0);
    ring_idle(3);

    step("ring: status counters");
    snapshot_check();
    for (int label = 10; label < 14; label++)
      reserved[0][label] = 1'b1;
    queue_event(0, EK_EXPLICIT, 1'b0, 3, 3);
    queue_event(1, EK_EXPLICIT, 1'b0, 4, 4);
    queue_event(1, EK_EXPLICIT, 1'b0, 5, 5);
    close_and_wait(0, 10);
    close_and_wait(0, 11);
    pattern_auto(0);
    pattern_fill(0, 0, 255, 12, GM_RAMP, 8'h10, 0, PF_INTERIOR | PF_LEFT | PF_ABOVE | PF_STRICT);
    pattern_commit(0);
    wait_lines(0, 1);
    queue_event(0, EK_EXPLICIT, 1'b1, 12, 0, 0, 100);
    wait_lines(0, 1);
    pattern_auto(0);
    pattern_commit(0);
    wait_idle();
    for (int label = 10; label < 14; label++)
      reserved[0][label] = 1'b0;
    pixel_mode[0] = PM_BLANK;
    pixel_mode[1] = PM_BLANK;
    wait_lines(0, 1);
    line_length[0] = 1000;
    line_length[1] = 1025;
    wait_lines(0, 2);
    line_length[0] = 2 * COLUMNS;
    wait_lines(0, 4);
    pixel_mode[0] = PM_TEXTURE;
    pixel_mode[1] = PM_TEXTURE;
    wait_lines(0, 1);
    snapshot_check();
    queue_event(0, EK_EXPLICIT, 1'b0, 6, 6);
    wait_idle();
    snapshot_check();

    // The copy and the live counter both hold a discard, so a read that does not
    // give 0 shows either
    step("ring: counter read while a snapshot is in progress");
    queue_event(0, EK_EXPLICIT, 1'b0, 3, 3);
    wait_idle();
    snapshot_check();
    queue_event(0, EK_EXPLICIT, 1'b0, 3, 3);
    wait_idle();
    snapshot_then_read(2, value);
    in_progress = !value[0];
    snapshot_wait();
    queue_event(0, EK_EXPLICIT, 1'b0, 3, 3);
    wait_idle();
    snapshot_then_read('h11, value);
    if (!in_progress)
      stimulus_fault("the snapshot completed before a read that follows its write at once");
    else if (value != 16'h0)
      fail($sformatf("FRONT_DISCARD read %0d while a snapshot was in progress", value));
    snapshot_wait();
    ring_read('h11, value);
    if (value != 16'd1)
      fail($sformatf("FRONT_DISCARD read %0d after the snapshot, expected 1", value));

    // Two writes with no gap, so the counters read after them are the second's
    step("ring: two snapshot writes in a row");
    queue_event(0, EK_EXPLICIT, 1'b0, 3, 3);
    wait_idle();
    ring_frame(8'h2A, 8'h82, 8'h01, 8'h00, 1'b0);
    ring_frame(8'h2A, 8'h82, 8'h01, 8'h00);
    snapshot_wait();
    ring_read('h11, value);
    if (value != 16'd0)
      fail($sformatf("FRONT_DISCARD read %0d after two snapshots in a row, expected 0", value));

    // Lines of one to four pixels without blanking, so that the window reads
    // a column of the line buffers right after writing it
    step("ring: short lines without blanking");
    wait_lines(0, 1);
    for (int length = 1; length <= 4; length++) begin
      for (int v = 0; v < 2; v++) begin
        blank_cycles[v] = 0;
        line_length[v] = length;
        line_repeat[v] = 5;
      end
      wait_lines(0, 7);
    end
    blank_cycles[0] = 32;
    blank_cycles[1] = 32;
    wait_lines(0, 2);
    set_min_count(0);
    close_all(0);
    close_all(1);
    set_min_count(1);

    step("ring: rear disabled during its close");
    wait_lines(1, 2);
    ready_mode = DR_LOW;
    queue_event(1, EK_AUTO_CLOSE, 1'b1, 0, 0);
    queue_event(1, EK_AUTO_MERGE, 1'b0, 0, 0);
    queue_event(1, EK_AUTO_CLOSE, 1'b1, 0, 0);
    queue_event(1, EK_AUTO_MERGE, 1'b0, 0, 0);
    wait (requests[1].size() == 0 && !evt_valid[1]);
    wait_lines(1, 1);
    wait_cycles(20);
    ring_write(0, 1);
    ready_mode = DR_HIGH;
    for (int i = 0; i < 5; i++)
      queue_event(1, EK_EXPLICIT, i % 2, i, i + 1);
    wait_idle();
    wait_lines(1, 2);
    open_label = -1;
    for (int label = 0; label < 16; label++)
      if (ncount[1][label] != 0 && !is_pending(1, label))
        open_label = label;
    if (open_label < 0)
      stimulus_fault("no rear label was open at the disable");

    step("ring: rear enabled again");
    event_gate[1] = 1'b0;
    ring_write(0, 3);
    wait_view_on(1);
    event_gate[1] = 1'b1;
    wait_counting();
    wait_lines(1, 2);
    if (open_label >= 0)
      queue_event(1, EK_WAIT_LABELS, 1'b1, open_label, 0);
    queue_event(1, EK_AUTO_CLOSE, 1'b1, 0, 0);
    wait_idle();

    step("ring: enabled while draining");
    ready_mode = DR_LOW;
    queue_event(1, EK_AUTO_CLOSE, 1'b1, 0, 0);
    queue_event(1, EK_AUTO_MERGE, 1'b0, 0, 0);
    queue_event(1, EK_AUTO_CLOSE, 1'b1, 0, 0);
    wait (requests[1].size() == 0 && !evt_valid[1]);
    wait_lines(1, 1);
    wait_cycles(20);
    event_gate[1] = 1'b0;
    ring_write(0, 1);
    ring_write(0, 3);
    wait_cycles(400);
    ready_mode = DR_HIGH;
    wait_view_on(1);
    event_gate[1] = 1'b1;
    wait_counting();
    wait_lines(1, 1);
    queue_event(1, EK_AUTO_CLOSE, 1'b1, 0, 0);
    queue_event(1, EK_AUTO_MERGE, 1'b0, 0, 0);
    wait_idle();

    // Close 9 waits behind the held descriptor of close 8, so label 9 stays
    // busy after the disable has stopped the front view's counting. Its pixels
    // must then leave the busy-pixel counter alone.
    step("ring: busy-label pixels while the view does not count");
    reserved[0][8] = 1'b1;
    reserved[0][9] = 1'b1;
    pattern_auto(0);
    pattern_fill(0, 100, 300, 8, GM_RAMP, 8'h30, 0, PF_INTERIOR | PF_LEFT | PF_ABOVE);
    pattern_fill(0, 400, 600, 9, GM_ALT, 8'h50, 8'hB0, PF_INTERIOR | PF_LEFT | PF_ABOVE);
    pattern_commit(0);
    wait_lines(0, 2);
    pattern_auto(0);
    pattern_commit(0);
    ready_mode = DR_LOW;
    queue_event(0, EK_EXPLICIT, 1'b1, 8, 0);
    queue_event(0, EK_EXPLICIT, 1'b1, 9, 0);
    wait (requests[0].size() == 0 && !evt_valid[0]);
    busy_before = pixels_busy[0];
    ring_write(0, 2);
    wait_lines(0, 2);
    pattern_fill(0, 0, 1023, 9, GM_FLAT, 8'h70, 0, PF_STRICT);
    pattern_commit(0);
    pattern_auto(0);
    pattern_commit(0);
    if (cstate[0] != CS_OFF || !is_pending(0, 9))
      stimulus_fault("label 9 was not busy in a line of the stopped view");
    if (pixels_busy[0] != busy_before)
      fail("busy-label pixels were counted while the view did not count");
    ready_mode = DR_HIGH;
    wait_idle();
    reserved[0][8] = 1'b0;
    reserved[0][9] = 1'b0;
    event_gate[0] = 1'b0;
    ring_write(0, 3);
    wait_view_on(0);
    event_gate[0] = 1'b1;
    wait_counting();
    snapshot_check();

    step("ring: front disabled and enabled");
    ring_write(0, 2);
    for (int i = 0; i < 3; i++)
      queue_event(0, EK_EXPLICIT, 1'b1, i, 0);
    wait_idle();
    event_gate[0] = 1'b0;
    ring_write(0, 3);
    wait_view_on(0);
    event_gate[0] = 1'b1;
    wait_counting();

    step("ring: front disabled during its bank clear");
    event_gate[0] = 1'b0;
    ring_write(0, 2);
    ring_write(0, 3);
    for (int i = 0; i < 4000 && cstate[0] != CS_WAIT_CLEAR; i++)
      @(negedge clk);
    ring_write(0, 2);
    if (cstate[0] != CS_WAIT_CLEAR)
      stimulus_fault($sformatf("the disable did not come during the bank clear (state %0d, clear ended %0d)", cstate[0], clear_end[0]));
    wait_cycles(800);
    ring_write(0, 3);
    wait_view_on(0);
    event_gate[0] = 1'b1;
    wait_counting();
    snapshot_check();
  endtask

  // ===========================================================================
  // Start
  // ===========================================================================

  initial begin
    longint limit_cycles;
    errors = 0;
    stimulus_faults = 0;
    checking = 1'b0;
    finished = 1'b0;
    cycle = 0;
    ring_cycle = 0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    in_clk_reset = 1'b0;
    release_edge = 0;
    in_ring_reset = 1'b0;
    ring_release_edges = 0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    ready_mode = DR_HIGH;
    ready_percent = 100;
    control_unsettled = 1'b0;
    pixels_unsettled = 1'b0;
    measure_latency = 1'b0;
    latency_max = 0;
    descriptors_seen = 0;
    descriptors_cut = 0;
    contended = 0;
    workload_tracking = 1'b0;
    replies = 0;
    last_reply = '0;
    reply_alternative = 1'b0;
    snap_in_progress = 1'b0;
    snap_known = 1'b0;
    snap_has_alternative = 1'b0;
    for (int i = 0; i < 64; i++) begin
      line_first_offer[i] = -1;
      line_last_done[i] = -1;
      line_events[i] = 0;
    end
    for (int v = 0; v < 2; v++) begin
      pixel_mode[v] = PM_BLANK;
      pixel_rate_interior[v] = 160;
      pixel_rate_left[v] = 200;
      pixel_rate_above[v] = 200;
      line_length[v] = COLUMNS;
      line_repeat[v] = 0;
      blank_cycles[v] = 32;
      pixel_gap_percent[v] = 0;
      lines_started[v] = 0;
      pixels_running[v] = 1'b0;
      custom_pending[v] = 1'b0;
      event_gate[v] = 1'b1;
      events_offered[v] = 0;
      events_transferred[v] = 0;
      events_lost[v] = 0;
      ready_history[v] = '0;
      auto_wait[v] = 0;
      xfer_flag[v] = 1'b0;
      offer_tag[v] = 0;
      evt_valid[v] = 1'b0;
      evt_close[v] = 1'b0;
      evt_a[v] = '0;
      evt_b[v] = '0;
      pix_valid[v] = 1'b0;
      pix_sol[v] = 1'b0;
      pix_gray[v] = '0;
      pix_label[v] = '0;
      pix_same_left[v] = 1'b0;
      pix_same_above[v] = 1'b0;
      pix_interior[v] = 1'b0;
      last_sol[v] = -100000;
      last_pixel[v] = -100000;
      closes_small[v] = 0;
      closes_desc[v] = 0;
      events_discarded[v] = 0;
      pixels_busy[v] = 0;
      for (int label = 0; label < 16; label++)
        reserved[v][label] = 1'b0;
    end
    ring_reset_state();
    clk_reset_state();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("part=%d", test_part))
      test_part = 0;
    ring_trace = $test$plusargs("ring_trace");
    if (!$value$plusargs("seed=%d", seed))
      seed = 32'd1;
    if (!$value$plusargs("segmenter_latency=%d", segmenter_latency))
      segmenter_latency = 0;
    if (segmenter_latency < 0 || segmenter_latency > 8) begin
      fail($sformatf("segmenter_latency %0d outside 0 to 8", segmenter_latency));
      segmenter_latency = 0;
    end
    rng_state[RNG_TEST] = next_random(seed ^ 32'h9E37_79B9);
    rng_state[RNG_READY] = next_random(seed ^ 32'h7F4A_7C15);
    rng_state[RNG_RING] = next_random(seed ^ 32'h94D0_49BB);
    for (int v = 0; v < 2; v++) begin
      rng_state[RNG_PIXEL + v] = next_random(seed ^ (32'h2545_F491 + v));
      rng_state[RNG_EVENT + v] = next_random(seed ^ (32'h6C07_8965 + v));
    end

    build_tables();
    check_arithmetic();
    check_scenario();

    limit_cycles = 200000;
    case (test_name)
      "workload": limit_cycles = 80000;
      "latency":  limit_cycles = 80000;
      "queue_fill": limit_cycles = 80000;
      "saturation": limit_cycles = 2300000;
      "stalls":   limit_cycles = 120000;
      "hazards":  limit_cycles = (test_part == 2) ? 200000 : 120000;
      "resets":   limit_cycles = 260000;
      "ring":     limit_cycles = 160000;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_bench();
      end
    endcase

    fork
      pixel_driver(0);
      pixel_driver(1);
      event_driver(0);
      event_driver(1);
      begin
        while (!finished && cycle < limit_cycles)
          #(period_ns * 100.0);
        if (!finished) begin
          fail($sformatf("watchdog: the run passed %0d cycles", limit_cycles));
          finish_bench();
        end
      end
      begin
        case (test_name)
          "workload": test_workload();
          "latency":  test_latency();
          "queue_fill": test_queue_fill();
          "saturation": test_saturation();
          "stalls":   test_stalls();
          "hazards":  test_hazards();
          "resets":   test_resets();
          "ring":     test_ring();
          default: ;
        endcase
        finish_bench();
      end
    join_none
  end

endmodule
