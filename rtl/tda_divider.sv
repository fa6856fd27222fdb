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
endmodule
