// -----------------------------------------------------------------------------
// tda_pixel_in.sv: pixel port registers, column count and line check
// -----------------------------------------------------------------------------

module tda_pixel_in
  import tda_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Segmenter pixel port
  input  logic                   pix_valid,
  input  logic                   pix_sol,
  input  logic [7:0]             pix_gray,
  input  logic [3:0]             pix_label,
  input  logic                   pix_same_left,
  input  logic                   pix_same_above,
  input  logic                   pix_interior,

  // View state
  input  logic [LABELS-1:0]      busy,
  input  logic                   run,
  output logic                   counting,

  // To the window unit
  output logic                   out_valid,
  output logic                   out_sol,
  output logic [COLUMN_BITS-1:0] out_column,
  output logic [7:0]             out_gray,
  output logic [3:0]             out_label,
  output logic                   out_same_left,
  output logic                   out_same_above,
  output logic                   out_interior,
  output logic                   out_count,

  // Status events
  output logic                   busy_pixel,
  output logic                   line_error
);
endmodule
