// -----------------------------------------------------------------------------
// tda_descriptor.sv: close arbitration, normalization and beat packing
// -----------------------------------------------------------------------------

module tda_descriptor
  import tda_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // Close requests from the two views' engines
  input  logic [1:0]                       close_request,
  input  logic [1:0][3:0]                  close_label,
  input  logic [1:0][COUNT_BITS-1:0]       close_count,
  output logic [1:0]                       close_grant,

  // Bank pass words of the granted close, in address order
  input  logic                             word_valid,
  input  logic [2:0][31:0]                 word_data,

  // Beats to the output buffer
  output logic                             beat_valid,
  output logic                             beat_last,
  output logic [63:0]                      beat_data,
  input  logic                             beat_ready,

  // Clock gate request and status events
  output logic                             active,
  output logic [1:0]                       described
);

  localparam int FRACTIONS    = 59;
  localparam int PHASE_BITS   = 2;
  localparam int X_BITS       = 54;
  localparam int PART_BITS    = 13 + RECIP_BITS;
  localparam int PRODUCT_BITS = 51;

  localparam logic [1:0] SLOT_EMPTY  = 2'd0;
  localparam logic [1:0] SLOT_DIVIDE = 2'd1;
  localparam logic [1:0] SLOT_READY  = 2'd2;

  localparam logic [1:0] JOB_NONE   = 2'd0;
  localparam logic [1:0] JOB_COUNT  = 2'd1;
  localparam logic [1:0] JOB_PAIR0  = 2'd2;
  localparam logic [1:0] JOB_PAIR90 = 2'd3;

  localparam logic [2:0] OP_ENERGY_INNER = 3'd0;
  localparam logic [2:0] OP_CONTRAST     = 3'd1;
  localparam logic [2:0] OP_HOMOGENEITY  = 3'd2;
  localparam logic [2:0] OP_ENTROPY      = 3'd3;
  localparam logic [2:0] OP_ENERGY       = 3'd4;


  // max(0, L(x) - 26), L the bit length
  function automatic logic [4:0] operand_scale(input logic [X_BITS-1:0] x);
    logic [4:0] result;
    result = '0;
    for (int i = 0; i < X_BITS - RECIP_BITS; i++) begin
      if (x[RECIP_BITS+i]) begin
        result = 5'(i + 1);
      end
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  // Next close, its count reciprocal formed ahead of its pass
  logic [1:0]                 slot_state;
  logic                       slot_view;
  logic [3:0]                 slot_label;
  logic [COUNT_BITS-1:0]      slot_count;
  logic [RECIP_BITS-1:0]      slot_reciprocal;
  logic [EXP_BITS-1:0]        slot_exponent;
  logic                       last_view;

  // Running pass, and the header of the close whose LBP beats are pending
  logic                       pass_active;
  logic                       pass_view;
  logic [3:0]                 pass_label;
  logic [COUNT_BITS-1:0]      pass_count;
  logic [RECIP_BITS-1:0]      pass_reciprocal;
  logic [EXP_BITS-1:0]        pass_exponent;
  logic [5:0]                 word_count;
  logic                       words_done;
  logic [6:0]                 fraction_count;
  logic                       lbp_saturated;
  logic                       pair_saturated;
  logic                       head_pending;
  logic [7:0]                 head_sequence;
  logic [7:0]                 sequence_number;
  logic                       lane_clear;

  // Serializer
  logic                       serial_active;
  logic [PHASE_BITS-1:0]      serial_phase;
  logic [4:0]                 serial_word;
  logic [2:0][31:0]           word_hold;

  // LBP fractions of the pending descriptor
  logic [7:0]                 fraction_buffer [FRACTIONS];

  // Lane sums latched at the end of a pass
  logic                       sums_held;
  logic                       latch_load;
  logic                       latch_valid;
  logic [1:0][PAIR_BITS-1:0]  latch_count;
  logic [1:0][27:0]           latch_contrast;
  logic [1:0][37:0]           latch_energy;
  logic [1:0][37:0]           latch_homogeneity;
  logic [1:0][33:0]           latch_entropy;
  logic [1:0][3:0][4:0]       latch_scale;

  // Pair count reciprocals and log2 estimates
  logic [1:0]                 pair_ready;
  logic [1:0][RECIP_BITS-1:0] pair_reciprocal;
  logic [1:0][EXP_BITS-1:0]   pair_exponent;
  logic [1:0][12:0]           pair_log2;
  logic [1:0]                 log2_pending;

  // Divider schedule
  logic [1:0]                 job_choice;
  logic [PAIR_BITS-1:0]       job_divisor;
  logic [1:0]                 job_running;
  logic [1:0]                 job_previous;
  logic [3:0]                 in_flight;
  logic                       capture;

  // Feature engine
  logic                       feature_running;
  logic                       feature_issuing;
  logic                       feature_direction;
  logic [2:0]                 feature_step;
  logic [1:0]                 feature_ready;
  logic [1:0][63:0]           feature_data;
  logic [X_BITS-1:0]          energy_inner;

  // Beats
  logic [3:0]                 beat_index;
  logic                       beat_load;

  // Results leaving the quotient pipeline
  logic                       field_write;
  logic                       q4_valid;
  logic [2:0]                 q4_op;
  logic                       q4_direction;

  // ---------------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------------

  logic                   divider_start;
  logic                   divider_busy;
  logic                   divider_done;
  logic [RECIP_BITS-1:0]  divider_reciprocal;
  logic [EXP_BITS-1:0]    divider_exponent;

  tda_divider u_divider (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (divider_start),
    .divisor    (job_divisor),
    .busy       (divider_busy),
    .done       (divider_done),
    .reciprocal (divider_reciprocal),
    .exponent   (divider_exponent)
  );

  logic                   half_select;
  logic                   lbp_valid;
  logic [BIN_BITS-1:0]    lbp_bin;
  logic                   lbp_out_valid;
  logic [7:0]             lbp_fraction;

  assign half_select = serial_phase[0];
  assign lbp_valid   = serial_active && (serial_phase[1] == 1'b0);
  assign lbp_bin     = half_select ? word_hold[0][31:16] : word_hold[0][15:0];

  tda_lbp_norm u_lbp_norm (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (lbp_valid),
    .bin        (lbp_bin),
    .count      (pass_count),
    .reciprocal (pass_reciprocal),
    .exponent   (pass_exponent),
    .out_valid  (lbp_out_valid),
    .fraction   (lbp_fraction)
  );

  // Direction 0 is the 0 degree bank, direction 1 the 90 degree bank
  logic [1:0][PAIR_BITS-1:0] lane_count;
  logic [1:0][27:0]          lane_contrast;
  logic [1:0][37:0]          lane_energy;
  logic [1:0][37:0]          lane_homogeneity;
  logic [1:0][33:0]          lane_entropy;
  logic [1:0]                lane_saturated;
  logic                      lanes_busy;
  logic [5:0]                lane_bin;

  assign lane_bin = {serial_word, half_select};

  if (LANES == 2) begin : g_two_lanes

    logic [1:0] busy_each;

    for (genvar d = 0; d < 2; d++) begin : g_lane
      tda_lane #(
        .DIRECTIONS (1)
      ) u_lane (
        .clk             (clk),
        .rst_n           (rst_n),
        .clear           (lane_clear),
        .in_valid        (serial_active),
        .in_direction    (1'b0),
        .in_bin          (lane_bin),
        .in_value        (half_select ? word_hold[d+1][31:16] : word_hold[d+1][15:0]),
        .pair_count      (lane_count[d]),
        .sum_contrast    (lane_contrast[d]),
        .sum_energy      (lane_energy[d]),
        .sum_homogeneity (lane_homogeneity[d]),
        .sum_entropy     (lane_entropy[d]),
        .saturated       (lane_saturated[d]),
        .busy            (busy_each[d])
      );
    end

    assign lanes_busy = |busy_each;

  end else begin : g_one_lane

    // Four bins a word set: 0 degree low and high, then 90 degree low and high
    logic                direction;
    logic [BIN_BITS-1:0] value;

    assign direction = serial_phase[1];
    assign value     = direction ? (half_select ? word_hold[2][31:16] : word_hold[2][15:0])
                                 : (half_select ? word_hold[1][31:16] : word_hold[1][15:0]);

    tda_lane #(
      .DIRECTIONS (2)
    ) u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .clear           (lane_clear),
      .in_valid        (serial_active),
      .in_direction    (direction),
      .in_bin          (lane_bin),
      .in_value        (value),
      .pair_count      (lane_count),
      .sum_contrast    (lane_contrast),
      .sum_energy      (lane_energy),
      .sum_homogeneity (lane_homogeneity),
      .sum_entropy     (lane_entropy),
      .saturated       (lane_saturated),
      .busy            (lanes_busy)
    );

  end

  assign words_done = (word_count == 6'(WORDS));

  // ---------------------------------------------------------------------------
  // Close arbitration
  // ---------------------------------------------------------------------------

  // A request stays high until its grant has been seen, and the view whose
  // words are still due cannot ask again, so both are masked to avoid a
  // second take of one close.
  logic [1:0] pass_mask;
  logic [1:0] waiting;
  logic       take;
  logic       take_view;

  assign pass_mask = (pass_active && !words_done) ? (pass_view ? 2'b10 : 2'b01) : 2'b00;
  assign waiting   = close_request & ~close_grant & ~pass_mask;
  assign take      = (slot_state == SLOT_EMPTY) && (waiting != 2'b00);
  assign take_view = (waiting == 2'b11) ? !last_view : waiting[1];

  logic count_result;
  logic grant;

  assign count_result = capture && (job_previous == JOB_COUNT);
  assign grant        = ((slot_state == SLOT_READY) || count_result)
                     && !pass_active && !head_pending && !sums_held;

  // ---------------------------------------------------------------------------
  // Divider schedule
  // ---------------------------------------------------------------------------

  // The count reciprocal goes first and restarts a pair count division,
  // because it decides when the next pass can be granted.
  logic       need_count;
  logic [1:0] need_pair;
  logic [1:0] next_choice;
  logic       preempt;

  assign need_count = (slot_state == SLOT_DIVIDE) && !in_flight[JOB_COUNT];
  assign need_pair  = {latch_valid && !pair_ready[1] && !in_flight[JOB_PAIR90],
                       latch_valid && !pair_ready[0] && !in_flight[JOB_PAIR0]};

  always_comb begin
    if (need_count || take) begin
      next_choice = JOB_COUNT;
    end else if (need_pair[0] || latch_load) begin
      next_choice = JOB_PAIR0;
    end else if (need_pair[1]) begin
      next_choice = JOB_PAIR90;
    end else begin
      next_choice = JOB_NONE;
    end
  end

  assign preempt       = divider_busy && (job_choice == JOB_COUNT) && (job_running != JOB_COUNT);
  assign divider_start = (job_choice != JOB_NONE) && (!divider_busy || preempt);
  assign capture       = divider_done && (job_previous != JOB_NONE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_choice   <= JOB_NONE;
      job_divisor  <= '0;
      job_running  <= JOB_NONE;
      job_previous <= JOB_NONE;
      in_flight    <= '0;
    end else begin
      job_choice   <= next_choice;
      job_previous <= job_running;

      case (next_choice)
        JOB_COUNT:  job_divisor <= PAIR_BITS'(take ? close_count[take_view] : slot_count);
        JOB_PAIR0:  job_divisor <= latch_load ? lane_count[0] : latch_count[0];
        JOB_PAIR90: job_divisor <= latch_count[1];
        default:    job_divisor <= job_divisor;
      endcase

      if (capture) begin
        in_flight[job_previous] <= 1'b0;
      end
      if (divider_start) begin
        if (preempt) begin
          in_flight[job_running] <= 1'b0;
        end
        in_flight[job_choice] <= 1'b1;
        job_running           <= job_choice;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot and pass control
  // ---------------------------------------------------------------------------

  logic lanes_final;
  logic complete;

  assign lanes_final = words_done && !serial_active && !lanes_busy;
  assign complete    = pass_active && lanes_final && (fraction_count == 7'(BINS));
  assign latch_load  = sums_held && lanes_final && !latch_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_state      <= SLOT_EMPTY;
      slot_view       <= 1'b0;
      slot_label      <= '0;
      slot_count      <= '0;
      slot_reciprocal <= '0;
      slot_exponent   <= '0;
      last_view       <= 1'b1;
      close_grant     <= '0;
      lane_clear      <= 1'b0;
      pass_active     <= 1'b0;
      pass_view       <= 1'b0;
      pass_label      <= '0;
      pass_count      <= '0;
      pass_reciprocal <= '0;
      pass_exponent   <= '0;
      word_count      <= '0;
      fraction_count  <= '0;
      lbp_saturated   <= 1'b0;
      pair_saturated  <= 1'b0;
      head_pending    <= 1'b0;
      head_sequence   <= '0;
      sequence_number <= '0;
      described       <= '0;
      sums_held       <= 1'b0;
      serial_active   <= 1'b0;
      serial_phase    <= '0;
      serial_word     <= '0;
    end else begin
      close_grant <= '0;
      lane_clear  <= 1'b0;
      described   <= '0;

      // Take a request into the slot
      if (take) begin
        slot_state <= SLOT_DIVIDE;
        slot_view  <= take_view;
        slot_label <= close_label[take_view];
        slot_count <= close_count[take_view];
        last_view  <= take_view;
      end

      if (count_result) begin
        slot_state      <= SLOT_READY;
        slot_reciprocal <= divider_reciprocal;
        slot_exponent   <= divider_exponent;
      end

      // Grant
      if (grant) begin
        assert (!lanes_busy && !serial_active)
          else $error("pass granted while the lanes still hold bins");
        slot_state             <= SLOT_EMPTY;
        close_grant[slot_view] <= 1'b1;
        lane_clear             <= 1'b1;
        pass_active            <= 1'b1;
        pass_view              <= slot_view;
        pass_label             <= slot_label;
        pass_count             <= slot_count;
        pass_reciprocal        <= count_result ? divider_reciprocal : slot_reciprocal;
        pass_exponent          <= count_result ? divider_exponent : slot_exponent;
        word_count             <= '0;
        fraction_count         <= '0;
        lbp_saturated          <= 1'b0;
        sums_held              <= 1'b1;
      end

      // Words and serialization
      if (word_valid) begin
        assert (pass_active && !words_done)
          else $error("bank pass word outside a granted pass");
        assert (!serial_active || (serial_phase == PHASE_BITS'(PASS_SPACING - 1)))
          else $error("bank pass words closer than PASS_SPACING");
        word_count    <= word_count + 1'b1;
        serial_active <= 1'b1;
        serial_phase  <= '0;
        serial_word   <= word_count[4:0];
      end else if (serial_active) begin
        serial_phase <= serial_phase + 1'b1;
        if (serial_phase == PHASE_BITS'(PASS_SPACING - 1)) begin
          serial_active <= 1'b0;
        end
      end

      if (lbp_valid && (lbp_bin == '1)) begin
        lbp_saturated <= 1'b1;
      end

      if (lbp_out_valid) begin
        fraction_count <= fraction_count + 1'b1;
      end

      // End of the pass: header formed, sums held in the lanes
      if (complete) begin
        pass_active          <= 1'b0;
        head_pending         <= 1'b1;
        pair_saturated       <= |lane_saturated;
        head_sequence        <= sequence_number;
        sequence_number      <= sequence_number + 1'b1;
        described[pass_view] <= 1'b1;
      end

      if (latch_load) begin
        sums_held <= 1'b0;
      end

      if (beat_load && (beat_index == 4'd8)) begin
        head_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      word_hold <= word_data;
    end
    if (lbp_out_valid && (fraction_count < 7'(FRACTIONS))) begin
      fraction_buffer[fraction_count[5:0]] <= lbp_fraction;
    end
  end

  // ---------------------------------------------------------------------------
  // Sum latch and log2 of the pair counts
  // ---------------------------------------------------------------------------

  logic [4:0]  count_leading;
  logic [5:0]  count_index;
  logic        count_zero;
  logic        log2_valid;
  logic        log2_direction;
  logic [4:0]  log2_leading;
  logic [5:0]  log2_index;
  logic        log2_zero;
  logic        log2_source;

  assign log2_source = log2_pending[0] ? 1'b0 : 1'b1;

  always_comb begin
    count_leading = '0;
    for (int i = 0; i < PAIR_BITS; i++) begin
      if (latch_count[log2_source][i]) begin
        count_leading = 5'(i);
      end
    end
  end

  assign count_index = 6'({latch_count[log2_source], 6'b0} >> count_leading);
  assign count_zero  = (latch_count[log2_source] == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latch_valid    <= 1'b0;
      log2_pending   <= '0;
      log2_valid     <= 1'b0;
      log2_direction <= 1'b0;
      pair_ready     <= '0;
    end else begin
      if (latch_load) begin
        latch_valid  <= 1'b1;
        log2_pending <= 2'b11;
        pair_ready   <= '0;
      end else if (log2_pending != 2'b00) begin
        log2_pending[log2_source] <= 1'b0;
      end

      log2_valid     <= (log2_pending != 2'b00) && !latch_load;
      log2_direction <= log2_source;

      if (capture && (job_previous == JOB_PAIR0)) begin
        pair_ready[0] <= 1'b1;
      end
      if (capture && (job_previous == JOB_PAIR90)) begin
        pair_ready[1] <= 1'b1;
      end

      if (field_write && (q4_op == OP_ENERGY) && q4_direction) begin
        latch_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (latch_load) begin
      latch_count       <= lane_count;
      latch_contrast    <= lane_contrast;
      latch_energy      <= lane_energy;
      latch_homogeneity <= lane_homogeneity;
      latch_entropy     <= lane_entropy;
      for (int d = 0; d < 2; d++) begin
        latch_scale[d][OP_ENERGY_INNER] <= operand_scale(X_BITS'(lane_energy[d]));
        latch_scale[d][OP_CONTRAST]     <= operand_scale(X_BITS'(lane_contrast[d]));
        latch_scale[d][OP_HOMOGENEITY]  <= operand_scale(X_BITS'(lane_homogeneity[d]));
        latch_scale[d][OP_ENTROPY]      <= operand_scale(X_BITS'(lane_entropy[d]));
      end
    end

    if (log2_pending != 2'b00) begin
      log2_leading <= count_leading;
      log2_index   <= count_index;
      log2_zero    <= count_zero;
    end
    if (log2_valid) begin
      pair_log2[log2_direction] <= log2_zero ? 13'd0 : {log2_leading, log2_fraction(log2_index)};
    end

    if (capture && (job_previous == JOB_PAIR0)) begin
      pair_reciprocal[0] <= divider_reciprocal;
      pair_exponent[0]   <= divider_exponent;
    end
    if (capture && (job_previous == JOB_PAIR90)) begin
      pair_reciprocal[1] <= divider_reciprocal;
      pair_exponent[1]   <= divider_exponent;
    end
  end

  // ---------------------------------------------------------------------------
  // Feature issue
  // ---------------------------------------------------------------------------

  // Ops of a direction go out at steps 0 to 4. The outer energy quotient at
  // step 4 reads the inner one, which leaves the shift stage just before.
  logic       log2_done;
  logic [1:0] pair_available;
  logic       feature_start;
  logic       issue;
  logic [2:0] issue_op;

  // A reciprocal can be used in the cycle it is captured, since stage 1 reads
  // it one cycle after the issue
  assign pair_available = pair_ready | {capture && (job_previous == JOB_PAIR90),
                                        capture && (job_previous == JOB_PAIR0)};
  assign log2_done      = (log2_pending == 2'b00) && !log2_valid;
  assign feature_start  = latch_valid && log2_done && pair_available[0] && !feature_running
                       && (feature_ready == 2'b00);
  assign issue          = feature_issuing && pair_available[feature_direction];
  assign issue_op       = feature_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feature_running   <= 1'b0;
      feature_issuing   <= 1'b0;
      feature_direction <= 1'b0;
      feature_step      <= '0;
    end else begin
      if (feature_start) begin
        feature_running   <= 1'b1;
        feature_issuing   <= 1'b1;
        feature_direction <= 1'b0;
        feature_step      <= '0;
      end else if (issue) begin
        if (feature_step == OP_ENERGY) begin
          feature_step <= '0;
          if (feature_direction) begin
            feature_issuing <= 1'b0;
          end else begin
            feature_direction <= 1'b1;
          end
        end else begin
          feature_step <= feature_step + 1'b1;
        end
      end

      if (field_write && (q4_op == OP_ENERGY) && q4_direction) begin
        feature_running <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Scaled quotient pipeline, Q(x, D, k) = floor(x' R 2^(k+s) / 2^(24+e))
  // ---------------------------------------------------------------------------

  // Operand x' = floor(x / 2^s) with s = max(0, L(x) - 26). The scales of the
  // latched sums are taken at the latch, so only the inner energy quotient
  // needs its leading one found at issue.
  logic [X_BITS-1:0] issue_x;
  logic [4:0]        issue_scale;
  logic [4:0]        inner_scale;

  assign inner_scale = operand_scale(energy_inner);

  always_comb begin
    case (issue_op)
      OP_ENERGY_INNER: begin
        issue_x     = X_BITS'(latch_energy[feature_direction]);
        issue_scale = latch_scale[feature_direction][OP_ENERGY_INNER];
      end
      OP_CONTRAST: begin
        issue_x     = X_BITS'(latch_contrast[feature_direction]);
        issue_scale = latch_scale[feature_direction][OP_CONTRAST];
      end
      OP_HOMOGENEITY: begin
        issue_x     = X_BITS'(latch_homogeneity[feature_direction]);
        issue_scale = latch_scale[feature_direction][OP_HOMOGENEITY];
      end
      OP_ENTROPY: begin
        issue_x     = X_BITS'(latch_entropy[feature_direction]);
        issue_scale = latch_scale[feature_direction][OP_ENTROPY];
      end
      default: begin
        issue_x     = energy_inner;
        issue_scale = inner_scale;
      end
    endcase
  end

  // Stage 1: operand
  logic                   q1_valid;
  logic [2:0]             q1_op;
  logic                   q1_direction;
  logic [RECIP_BITS-1:0]  q1_x;
  logic [4:0]             q1_scale;

  // Stage 2: partial products of x' R and the final shift, 3 - (k + s - 24 - e)
  logic [RECIP_BITS-1:0]  reciprocal_q1;
  logic [EXP_BITS-1:0]    exponent_q1;
  logic [6:0]             weight_q1;
  logic signed [7:0]      shift_q1;
  logic                   q2_valid;
  logic [2:0]             q2_op;
  logic                   q2_direction;
  logic [PART_BITS-1:0]   q2_low;
  logic [PART_BITS-1:0]   q2_high;
  logic [5:0]             q2_shift;

  assign reciprocal_q1 = pair_reciprocal[q1_direction];
  assign exponent_q1   = pair_exponent[q1_direction];

  always_comb begin
    case (q1_op)
      OP_ENERGY_INNER: weight_q1 = 7'd16;
      OP_CONTRAST:     weight_q1 = 7'd10;
      default:         weight_q1 = 7'd0;
    endcase
  end

  // The shift is never negative for a nonzero count, since the widths of the
  // sums bound s. A zero count has R = 0 and any shift gives Q = 0.
  assign shift_q1 = 8'sd27 + $signed({3'b0, exponent_q1}) - $signed({1'b0, weight_q1})
                  - $signed({3'b0, q1_scale});

  // Stage 3: product
  logic                     q3_valid;
  logic [2:0]               q3_op;
  logic                     q3_direction;
  logic [PRODUCT_BITS-1:0]  q3_product;
  logic [5:0]               q3_shift;

  // Stage 4: shifted quotient
  logic [X_BITS-1:0]        shifted;
  logic [X_BITS-1:0]        q4_result;

  assign shifted = {q3_product, 3'b000} >> q3_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q1_valid <= 1'b0;
      q2_valid <= 1'b0;
      q3_valid <= 1'b0;
      q4_valid <= 1'b0;
    end else begin
      q1_valid <= issue;
      q2_valid <= q1_valid;
      q3_valid <= q2_valid;
      q4_valid <= q3_valid;
    end
  end

  always_ff @(posedge clk) begin
    q1_op        <= issue_op;
    q1_direction <= feature_direction;
    q1_x         <= RECIP_BITS'(issue_x >> issue_scale);
    q1_scale     <= issue_scale;

    q2_op        <= q1_op;
    q2_direction <= q1_direction;
    q2_low       <= PART_BITS'(q1_x[12:0]) * PART_BITS'(reciprocal_q1);
    q2_high      <= PART_BITS'(q1_x[RECIP_BITS-1:13]) * PART_BITS'(reciprocal_q1);
    q2_shift     <= (shift_q1 < 0) ? 6'd0 : 6'(shift_q1);

    q3_op        <= q2_op;
    q3_direction <= q2_direction;
    q3_product   <= PRODUCT_BITS'(q2_low) + (PRODUCT_BITS'(q2_high) << 13);
    q3_shift     <= q2_shift;

    q4_op        <= q3_op;
    q4_direction <= q3_direction;
    q4_result    <= shifted;
    if (q3_valid && (q3_op == OP_ENERGY_INNER)) begin
      energy_inner <= shifted;
    end
  end

  // ---------------------------------------------------------------------------
  // Feature limit and entropy
  // ---------------------------------------------------------------------------

  logic [15:0] field_value;
  logic [12:0] log2_count;

  assign field_write = q4_valid && (q4_op != OP_ENERGY_INNER);
  assign log2_count      = pair_log2[q4_direction];

  always_comb begin
    if (q4_op == OP_ENTROPY) begin
      if (q4_result >= X_BITS'(log2_count)) begin
        field_value = 16'd0;
      end else begin
        field_value = 16'(log2_count - q4_result[12:0]);
      end
    end else if (q4_result > X_BITS'(16'hFFFF)) begin
      field_value = 16'hFFFF;
    end else begin
      field_value = q4_result[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feature_ready <= '0;
    end else begin
      if (field_write && (q4_op == OP_ENERGY)) begin
        feature_ready[q4_direction] <= 1'b1;
      end
      if (beat_load && (beat_index == 4'd10)) begin
        feature_ready <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (field_write) begin
      case (q4_op)
        OP_CONTRAST:    feature_data[q4_direction][15:0]  <= field_value;
        OP_ENERGY:      feature_data[q4_direction][31:16] <= field_value;
        OP_HOMOGENEITY: feature_data[q4_direction][47:32] <= field_value;
        default:        feature_data[q4_direction][63:48] <= field_value;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Beats
  // ---------------------------------------------------------------------------

  logic             beat_available;
  logic [1:0]       energy_write;
  logic [1:0]       features_done;
  logic [1:0][63:0] feature_beat;
  logic [63:0]      header;
  logic [63:0]      lbp_beat;
  logic [63:0]      next_beat;
  logic [19:0]      limited_count0;
  logic [19:0]      limited_count90;
  logic [2:0]       beat_group;

  // The outer energy is the last field of a direction, and its beat may
  // leave in the cycle the field is written
  assign energy_write  = {field_write && (q4_op == OP_ENERGY) && q4_direction,
                          field_write && (q4_op == OP_ENERGY) && !q4_direction};
  assign features_done = feature_ready | energy_write;

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      feature_beat[d] = feature_data[d];
      if (energy_write[d]) begin
        feature_beat[d][31:16] = field_value;
      end
    end
  end

  always_comb begin
    if (beat_index <= 4'd8) begin
      beat_available = head_pending;
    end else if (beat_index == 4'd9) begin
      beat_available = features_done[0];
    end else begin
      beat_available = features_done[1];
    end
  end

  assign beat_load = beat_available && (!beat_valid || beat_ready);

  assign header = {MARKER, pass_view, 3'b000, pass_label, pass_count, 1'b0,
                   (pass_count == '1), pair_saturated, lbp_saturated, head_sequence, 16'h0000};

  assign limited_count0  = (lane_count[0] > PAIR_BITS'(20'hFFFFF)) ? 20'hFFFFF : lane_count[0][19:0];
  assign limited_count90 = (lane_count[1] > PAIR_BITS'(20'hFFFFF)) ? 20'hFFFFF : lane_count[1][19:0];

  assign beat_group = 3'(beat_index - 4'd1);

  always_comb begin
    lbp_beat = '0;
    if (beat_index == 4'd8) begin
      lbp_beat = {limited_count90, limited_count0, fraction_buffer[58], fraction_buffer[57],
                  fraction_buffer[56]};
    end else begin
      for (int i = 0; i < 8; i++) begin
        if ({beat_group, 3'(i)} < 6'(FRACTIONS)) begin
          lbp_beat[8*i +: 8] = fraction_buffer[{beat_group, 3'(i)}];
        end
      end
    end
  end

  always_comb begin
    if (beat_index == 4'd0) begin
      next_beat = header;
    end else if (beat_index <= 4'd8) begin
      next_beat = lbp_beat;
    end else if (beat_index == 4'd9) begin
      next_beat = feature_beat[0];
    end else begin
      next_beat = feature_beat[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_index <= '0;
      beat_valid <= 1'b0;
      beat_last  <= 1'b0;
      beat_data  <= '0;
    end else begin
      if (beat_load) begin
        beat_valid <= 1'b1;
        beat_last  <= (beat_index == 4'd10);
        beat_data  <= next_beat;
        beat_index <= (beat_index == 4'd10) ? 4'd0 : beat_index + 1'b1;
      end else if (beat_ready) begin
        beat_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gate request
  // ---------------------------------------------------------------------------

  // The unit's clock stops in the cycle after this falls with no close request
  // pending, so every held step and both pulses must keep it high.
  assign active = (slot_state != SLOT_EMPTY) || pass_active || head_pending || sums_held
               || latch_valid || (feature_ready != 2'b00) || beat_valid
               || (close_grant != 2'b00) || lane_clear || (described != 2'b00)
               || divider_busy || divider_done;

endmodule
