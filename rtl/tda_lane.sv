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
  output logic [DIRECTIONS-1:0]            saturated
);
endmodule
