// -----------------------------------------------------------------------------
// tda_lane.sv: co-occurrence sums, one bin a cycle
// -----------------------------------------------------------------------------

module tda_lane
  import tda_pkg::*;
#(
  parameter int DIRECTIONS = 1
)
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             clear,
  input  logic                             in_valid,
  input  logic                             in_direction,
  input  logic [5:0]                       in_bin,
  input  logic [BIN_BITS-1:0]              in_value,
  output logic [DIRECTIONS-1:0][PAIR_BITS-1:0] pair_count,
  output logic [DIRECTIONS-1:0][27:0]      sum_contrast,
  output logic [DIRECTIONS-1:0][37:0]      sum_energy,
  output logic [DIRECTIONS-1:0][37:0]      sum_homogeneity,
  output logic [DIRECTIONS-1:0][33:0]      sum_entropy,
  output logic [DIRECTIONS-1:0]            saturated,
  output logic                             busy
);

  localparam int LAST = DIRECTIONS - 1;
  localparam int HALF = BIN_BITS / 2;


  // ---------------------------------------------------------------------------
  // Stage 1: input register
  // ---------------------------------------------------------------------------

  logic                s1_valid;
  logic                s1_direction;
  logic [2:0]          s1_distance;
  logic [BIN_BITS-1:0] s1_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_direction <= (DIRECTIONS > 1) && in_direction;
    s1_distance  <= (in_bin[5:3] > in_bin[2:0]) ? (in_bin[5:3] - in_bin[2:0])
                                                : (in_bin[2:0] - in_bin[5:3]);
    s1_value     <= in_value;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: leading one, weights
  // ---------------------------------------------------------------------------

  logic [3:0]          leading;
  logic [5:0]          index;
  logic [5:0]          square;
  logic [16:0]         weight;

  always_comb begin
    leading = '0;
    for (int i = 0; i < BIN_BITS; i++) begin
      if (s1_value[i]) begin
        leading = 4'(i);
      end
    end
  end

  // Six bits below the leading one
  assign index = 6'({s1_value, 6'b0} >> leading);

  // floor(65536 / (1 + d)) and d^2
  always_comb begin
    case (s1_distance)
      3'd0:    {weight, square} = {17'd65536, 6'd0};
      3'd1:    {weight, square} = {17'd32768, 6'd1};
      3'd2:    {weight, square} = {17'd21845, 6'd4};
      3'd3:    {weight, square} = {17'd16384, 6'd9};
      3'd4:    {weight, square} = {17'd13107, 6'd16};
      3'd5:    {weight, square} = {17'd10922, 6'd25};
      3'd6:    {weight, square} = {17'd9362,  6'd36};
      default: {weight, square} = {17'd8192,  6'd49};
    endcase
  end

  logic                s2_valid;
  logic                s2_direction;
  logic [BIN_BITS-1:0] s2_value;
  logic                s2_zero;
  logic [3:0]          s2_leading;
  logic [5:0]          s2_index;
  logic [5:0]          s2_square;
  logic [16:0]         s2_weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_direction <= s1_direction;
    s2_value     <= s1_value;
    s2_zero      <= (s1_value == '0);
    s2_leading   <= leading;
    s2_index     <= index;
    s2_square    <= square;
    s2_weight    <= weight;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: G(c)
  // ---------------------------------------------------------------------------

  logic                s3_valid;
  logic                s3_direction;
  logic [BIN_BITS-1:0] s3_value;
  logic [11:0]         s3_log2;
  logic [5:0]          s3_square;
  logic [16:0]         s3_weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_direction <= s2_direction;
    s3_value     <= s2_value;
    s3_log2      <= s2_zero ? 12'd0 : {s2_leading, log2_fraction(s2_index)};
    s3_square    <= s2_square;
    s3_weight    <= s2_weight;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: partial products, split on the two bytes of c
  // ---------------------------------------------------------------------------

  logic [HALF-1:0] value_low;
  logic [HALF-1:0] value_high;

  assign value_low  = s3_value[HALF-1:0];
  assign value_high = s3_value[BIN_BITS-1:HALF];

  logic                s4_valid;
  logic                s4_direction;
  logic [BIN_BITS-1:0] s4_value;
  logic [13:0]         s4_contrast_low;
  logic [13:0]         s4_contrast_high;
  logic [23:0]         s4_energy_low;
  logic [23:0]         s4_energy_high;
  logic [24:0]         s4_homogeneity_low;
  logic [24:0]         s4_homogeneity_high;
  logic [19:0]         s4_entropy_low;
  logic [19:0]         s4_entropy_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_direction        <= s3_direction;
    s4_value            <= s3_value;
    s4_contrast_low     <= 14'(value_low) * 14'(s3_square);
    s4_contrast_high    <= 14'(value_high) * 14'(s3_square);
    s4_energy_low       <= 24'(value_low) * 24'(s3_value);
    s4_energy_high      <= 24'(value_high) * 24'(s3_value);
    s4_homogeneity_low  <= 25'(value_low) * 25'(s3_weight);
    s4_homogeneity_high <= 25'(value_high) * 25'(s3_weight);
    s4_entropy_low      <= 20'(value_low) * 20'(s3_log2);
    s4_entropy_high     <= 20'(value_high) * 20'(s3_log2);
  end

  // ---------------------------------------------------------------------------
  // Stage 5: accumulation
  // ---------------------------------------------------------------------------

  // One adder set serves both directions of a lane with DIRECTIONS = 2
  int unsigned         target;
  logic [PAIR_BITS-1:0] add_count;
  logic [27:0]         add_contrast;
  logic [37:0]         add_energy;
  logic [37:0]         add_homogeneity;
  logic [33:0]         add_entropy;

  assign target = s4_direction ? LAST : 0;

  assign add_count       = pair_count[target] + PAIR_BITS'(s4_value);
  assign add_contrast    = sum_contrast[target] + 28'(s4_contrast_low)
                         + (28'(s4_contrast_high) << HALF);
  assign add_energy      = sum_energy[target] + 38'(s4_energy_low)
                         + (38'(s4_energy_high) << HALF);
  assign add_homogeneity = sum_homogeneity[target] + 38'(s4_homogeneity_low)
                         + (38'(s4_homogeneity_high) << HALF);
  assign add_entropy     = sum_entropy[target] + 34'(s4_entropy_low)
                         + (34'(s4_entropy_high) << HALF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_count      <= '0;
      sum_contrast    <= '0;
      sum_energy      <= '0;
      sum_homogeneity <= '0;
      sum_entropy     <= '0;
      saturated       <= '0;
    end else if (clear) begin
      pair_count      <= '0;
      sum_contrast    <= '0;
      sum_energy      <= '0;
      sum_homogeneity <= '0;
      sum_entropy     <= '0;
      saturated       <= '0;
    end else if (s4_valid) begin
      for (int d = 0; d < DIRECTIONS; d++) begin
        if (d == target) begin
          pair_count[d]      <= add_count;
          sum_contrast[d]    <= add_contrast;
          sum_energy[d]      <= add_energy;
          sum_homogeneity[d] <= add_homogeneity;
          sum_entropy[d]     <= add_entropy;
          if (s4_value == '1) begin
            saturated[d] <= 1'b1;
          end
        end
      end
    end
  end

  assign busy = s1_valid || s2_valid || s3_valid || s4_valid;

endmodule
