// -----------------------------------------------------------------------------
// tda_divider.sv: radix-4 SRT reciprocal divider
// -----------------------------------------------------------------------------

module tda_divider
  import tda_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic [PAIR_BITS-1:0]   divisor,
  output logic                   busy,
  output logic                   done,
  output logic [RECIP_BITS-1:0]  reciprocal,
  output logic [EXP_BITS-1:0]    exponent
);

  // The divisor is normalized to [2^21, 2^22) and 2^46 is divided by it, so the
  // quotient is floor(2^(24+e) / D). The remainder is kept modulo 2^26 with its
  // binary point at bit 22, which holds 4w for |w| <= 2/3 d.
  localparam int STEPS       = 13;
  localparam int WIDTH       = 26;
  localparam int STEP_BITS   = 4;
  localparam logic [WIDTH-1:0] FIRST_REMAINDER = WIDTH'(1) << 20;

  // ---------------------------------------------------------------------------
  // Quotient digit selection
  // ---------------------------------------------------------------------------

  // Digit selection follows the SRT division lookup tables reference, section
  // Quotient Selection via Lookup Tables. The thresholds are in sixteenths for
  // the divisor intervals [8 + i, 9 + i) / 16 and the digit set -2 to 2. The
  // 7-bit estimate of the carry-save remainder lies up to 2/16 below it,
  // because both vectors are truncated, and the thresholds allow for that.
  function automatic logic [27:0] thresholds(input logic [2:0] interval);
    case (interval)
      3'd0:    return {7'sd12, 7'sd4, -7'sd4, -7'sd13};
      3'd1:    return {7'sd14, 7'sd4, -7'sd6, -7'sd15};
      3'd2:    return {7'sd15, 7'sd4, -7'sd6, -7'sd16};
      3'd3:    return {7'sd16, 7'sd4, -7'sd6, -7'sd18};
      3'd4:    return {7'sd18, 7'sd6, -7'sd8, -7'sd20};
      3'd5:    return {7'sd20, 7'sd6, -7'sd8, -7'sd20};
      3'd6:    return {7'sd20, 7'sd8, -7'sd8, -7'sd22};
      default: return {7'sd24, 7'sd8, -7'sd8, -7'sd24};
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic                  stepping;
  logic                  finishing;
  logic [STEP_BITS-1:0]  step;
  logic                  zero_divisor;
  logic [PAIR_BITS-1:0]  scaled_divisor;
  logic [EXP_BITS-1:0]   divisor_length;
  logic [WIDTH-1:0]      remainder_sum;
  logic [WIDTH-1:0]      remainder_carry;
  logic [WIDTH-1:0]      quotient;
  logic [WIDTH-1:0]      quotient_minus;

  // ---------------------------------------------------------------------------
  // Normalization
  // ---------------------------------------------------------------------------

  logic [EXP_BITS-1:0]  length;
  logic [PAIR_BITS-1:0] normalized;

  always_comb begin
    length = '0;
    for (int i = 0; i < PAIR_BITS; i++) begin
      if (divisor[i]) begin
        length = EXP_BITS'(i + 1);
      end
    end
  end

  assign normalized = divisor << (EXP_BITS'(PAIR_BITS) - length);

  // ---------------------------------------------------------------------------
  // Digit step
  // ---------------------------------------------------------------------------

  logic [WIDTH-1:0]  shifted_sum;
  logic [WIDTH-1:0]  shifted_carry;
  logic signed [6:0] estimate;
  logic [2:0]        interval;
  logic              digit_negative;
  logic              digit_one;
  logic              digit_two;
  logic [WIDTH-1:0]  multiple;
  logic [WIDTH-1:0]  addend;
  logic [WIDTH-1:0]  next_sum;
  logic [WIDTH-1:0]  next_carry;
  logic [1:0]        digit_bits;
  logic [1:0]        digit_bits_minus;
  logic [WIDTH-1:0]  next_quotient;
  logic [WIDTH-1:0]  next_quotient_minus;
  logic signed [6:0] limit_two;
  logic signed [6:0] limit_one;
  logic signed [6:0] limit_zero;
  logic signed [6:0] limit_minus;

  assign shifted_sum   = remainder_sum << 2;
  assign shifted_carry = remainder_carry << 2;
  assign estimate      = $signed(shifted_sum[24:18] + shifted_carry[24:18]);
  assign interval      = scaled_divisor[PAIR_BITS-2 -: 3];

  assign {limit_two, limit_one, limit_zero, limit_minus} = thresholds(interval);

  always_comb begin
    digit_negative = 1'b0;
    digit_one      = 1'b0;
    digit_two      = 1'b0;
    if (estimate >= limit_two) begin
      digit_two = 1'b1;
    end else if (estimate >= limit_one) begin
      digit_one = 1'b1;
    end else if (estimate < limit_minus) begin
      digit_negative = 1'b1;
      digit_two      = 1'b1;
    end else if (estimate < limit_zero) begin
      digit_negative = 1'b1;
      digit_one      = 1'b1;
    end
  end

  // Subtract q d: a positive digit adds the complement of q d and a carry-in
  // into bit 0 of the carry vector, which the shift leaves empty.
  always_comb begin
    multiple = '0;
    if (digit_one) begin
      multiple = WIDTH'(scaled_divisor);
    end
    if (digit_two) begin
      multiple = WIDTH'(scaled_divisor) << 1;
    end
    addend = (digit_negative || !(digit_one || digit_two)) ? multiple : ~multiple;
  end

  assign next_sum   = shifted_sum ^ shifted_carry ^ addend;
  assign next_carry = {((shifted_sum[WIDTH-2:0] & shifted_carry[WIDTH-2:0]) |
                        (shifted_sum[WIDTH-2:0] & addend[WIDTH-2:0]) |
                        (shifted_carry[WIDTH-2:0] & addend[WIDTH-2:0])),
                       !digit_negative && (digit_one || digit_two)};

  // On-the-fly conversion keeps Q and Q - 1, so no carry ripples per step
  always_comb begin
    digit_bits       = {digit_two, digit_one};
    digit_bits_minus = {1'b0, digit_two};
    if (digit_negative) begin
      digit_bits       = digit_two ? 2'd2 : 2'd3;
      digit_bits_minus = digit_two ? 2'd1 : 2'd2;
    end else if (!(digit_one || digit_two)) begin
      digit_bits_minus = 2'd3;
    end
  end

  always_comb begin
    if (digit_negative) begin
      next_quotient = {quotient_minus[WIDTH-3:0], digit_bits};
    end else begin
      next_quotient = {quotient[WIDTH-3:0], digit_bits};
    end
    if (digit_one || digit_two) begin
      if (digit_negative) begin
        next_quotient_minus = {quotient_minus[WIDTH-3:0], digit_bits_minus};
      end else begin
        next_quotient_minus = {quotient[WIDTH-3:0], digit_bits_minus};
      end
    end else begin
      next_quotient_minus = {quotient_minus[WIDTH-3:0], digit_bits_minus};
    end
  end

  // ---------------------------------------------------------------------------
  // Final correction
  // ---------------------------------------------------------------------------

  logic [WIDTH-1:0] remainder;

  assign remainder = remainder_sum + remainder_carry;

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stepping       <= 1'b0;
      finishing      <= 1'b0;
      step           <= '0;
      done           <= 1'b0;
      zero_divisor   <= 1'b0;
      divisor_length <= '0;
      reciprocal     <= '0;
      exponent       <= '0;
    end else begin
      done <= finishing;

      if (start) begin
        stepping       <= 1'b1;
        step           <= '0;
        zero_divisor   <= (divisor == '0);
        divisor_length <= length;
      end else if (stepping) begin
        step <= step + 1'b1;
        if (step == STEP_BITS'(STEPS - 1)) begin
          stepping <= 1'b0;
        end
      end

      finishing <= stepping && !start && (step == STEP_BITS'(STEPS - 1));

      if (finishing) begin
        if (zero_divisor) begin
          reciprocal <= '0;
          exponent   <= '0;
        end else begin
          reciprocal <= remainder[WIDTH-1] ? quotient_minus : quotient;
          exponent   <= divisor_length;
        end
      end
    end
  end

  // No reset, loaded by every start
  always_ff @(posedge clk) begin
    if (start) begin
      scaled_divisor  <= normalized;
      remainder_sum   <= FIRST_REMAINDER;
      remainder_carry <= '0;
      quotient        <= '0;
      quotient_minus  <= '1;
    end else if (stepping) begin
      remainder_sum   <= next_sum;
      remainder_carry <= next_carry;
      quotient        <= next_quotient;
      quotient_minus  <= next_quotient_minus;
    end
  end

  // A new start is taken in the correction cycle, so busy covers the steps only
  assign busy = stepping;

endmodule
