// -----------------------------------------------------------------------------
// tda_lbp_norm.sv: LBP fraction from bin, count and reciprocal
// -----------------------------------------------------------------------------

module tda_lbp_norm
  import tda_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  input  logic [BIN_BITS-1:0]    bin,
  input  logic [COUNT_BITS-1:0]  count,
  input  logic [RECIP_BITS-1:0]  reciprocal,
  input  logic [EXP_BITS-1:0]    exponent,
  output logic                   out_valid,
  output logic [7:0]             fraction
);

  localparam int HALF          = BIN_BITS / 2;
  localparam int PART_BITS     = HALF + RECIP_BITS;
  localparam int PRODUCT_BITS  = BIN_BITS + RECIP_BITS;
  localparam int QUOTIENT_BITS = PRODUCT_BITS - 17;
  localparam int CHECK_BITS    = 4 + COUNT_BITS;
  localparam int REM_BITS      = BIN_BITS + 10;

  // ---------------------------------------------------------------------------
  // Stage 1: partial products of b R
  // ---------------------------------------------------------------------------

  logic                  s1_valid;
  logic [PART_BITS-1:0]  s1_low;
  logic [PART_BITS-1:0]  s1_high;
  logic [BIN_BITS-1:0]   s1_bin;
  logic [COUNT_BITS-1:0] s1_count;
  logic [EXP_BITS-1:0]   s1_exponent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_low      <= PART_BITS'(bin[HALF-1:0]) * PART_BITS'(reciprocal);
    s1_high     <= PART_BITS'(bin[BIN_BITS-1:HALF]) * PART_BITS'(reciprocal);
    s1_bin      <= bin;
    s1_count    <= count;
    s1_exponent <= exponent;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: product b R
  // ---------------------------------------------------------------------------

  logic                    s2_valid;
  logic [PRODUCT_BITS-1:0] s2_product;
  logic [BIN_BITS-1:0]     s2_bin;
  logic [COUNT_BITS-1:0]   s2_count;
  logic [EXP_BITS-1:0]     s2_exponent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_product  <= PRODUCT_BITS'(s1_low) + (PRODUCT_BITS'(s1_high) << HALF);
    s2_bin      <= s1_bin;
    s2_count    <= s1_count;
    s2_exponent <= s1_exponent;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: first quotient q0 = floor(b R / 2^(16+e))
  // ---------------------------------------------------------------------------

  logic [QUOTIENT_BITS-1:0] quotient_full;

  // e is at least 1 for a nonzero count, so the fixed part of the shift is 17
  assign quotient_full = QUOTIENT_BITS'((s2_product >> 17) >> (s2_exponent - 1'b1));

  logic                  s3_valid;
  logic [7:0]            s3_quotient;
  logic                  s3_large;
  logic [BIN_BITS-1:0]   s3_bin;
  logic [COUNT_BITS-1:0] s3_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_quotient <= quotient_full[7:0];
    s3_large    <= (quotient_full >= QUOTIENT_BITS'(255));
    s3_bin      <= s2_bin;
    s3_count    <= s2_count;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: partial products of q0 N
  // ---------------------------------------------------------------------------

  logic                  s4_valid;
  logic [CHECK_BITS-1:0] s4_low;
  logic [CHECK_BITS-1:0] s4_high;
  logic [7:0]            s4_quotient;
  logic                  s4_large;
  logic [BIN_BITS-1:0]   s4_bin;
  logic [COUNT_BITS-1:0] s4_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_low      <= CHECK_BITS'(s3_quotient[3:0]) * CHECK_BITS'(s3_count);
    s4_high     <= CHECK_BITS'(s3_quotient[7:4]) * CHECK_BITS'(s3_count);
    s4_quotient <= s3_quotient;
    s4_large    <= s3_large;
    s4_bin      <= s3_bin;
    s4_count    <= s3_count;
  end

  // ---------------------------------------------------------------------------
  // Stage 5: remainder r0 = 256 b - q0 N
  // ---------------------------------------------------------------------------

  // r0 lies in [0, 2N) whenever q0 is below 255, so the arithmetic is modulo
  // 2^26 and the bits above are never needed.
  logic                  s5_valid;
  logic [REM_BITS-1:0]   s5_remainder;
  logic [7:0]            s5_quotient;
  logic                  s5_large;
  logic                  s5_empty;
  logic [COUNT_BITS-1:0] s5_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    s5_remainder <= (REM_BITS'(s4_bin) << 8) - REM_BITS'(s4_low) - (REM_BITS'(s4_high) << 4);
    s5_quotient  <= s4_quotient;
    s5_large     <= s4_large;
    s5_empty     <= (s4_count == '0);
    s5_count     <= s4_count;
  end

  // ---------------------------------------------------------------------------
  // Output stage: one-step correction and limit
  // ---------------------------------------------------------------------------

  logic [7:0] result;

  always_comb begin
    if (s5_empty) begin
      result = 8'd0;
    end else if (s5_large) begin
      result = 8'd255;
    end else if (s5_remainder >= REM_BITS'(s5_count)) begin
      result = s5_quotient + 8'd1;
    end else begin
      result = s5_quotient;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      fraction  <= '0;
    end else begin
      out_valid <= s5_valid;
      if (s5_valid) begin
        fraction <= result;
      end
    end
  end

endmodule
