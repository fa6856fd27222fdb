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
endmodule
