// -----------------------------------------------------------------------------
// tda_label_count.sv: interior-pixel count of each label
// -----------------------------------------------------------------------------

module tda_label_count
  import tda_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Pixel increment
  input  logic                   inc_valid,
  input  logic [3:0]             inc_label,

  // Sequencer operations
  input  logic                   merge_valid,
  input  logic [3:0]             merge_a,
  input  logic [3:0]             merge_b,
  input  logic                   clear_valid,
  input  logic [3:0]             clear_label,
  input  logic                   clear_all,
  input  logic [3:0]             read_label,
  output logic [COUNT_BITS-1:0]  read_count
);
endmodule
