// -----------------------------------------------------------------------------
// tda_window.sv: line buffers, 3x3 window, LBP code and pair bins
// -----------------------------------------------------------------------------

module tda_window
  import tda_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // From the pixel port
  input  logic                   in_valid,
  input  logic                   in_sol,
  input  logic [COLUMN_BITS-1:0] in_column,
  input  logic [7:0]             in_gray,
  input  logic [3:0]             in_label,
  input  logic                   in_same_left,
  input  logic                   in_same_above,
  input  logic                   in_interior,
  input  logic                   in_count,

  // Line buffers
  output logic                   line0_read_enable,
  output logic [COLUMN_BITS-1:0] line0_read_address,
  input  logic [7:0]             line0_read_data,
  output logic                   line0_write_enable,
  output logic [COLUMN_BITS-1:0] line0_write_address,
  output logic [7:0]             line0_write_data,
  output logic                   line1_read_enable,
  output logic [COLUMN_BITS-1:0] line1_read_address,
  input  logic [7:0]             line1_read_data,
  output logic                   line1_write_enable,
  output logic [COLUMN_BITS-1:0] line1_write_address,
  output logic [7:0]             line1_write_data,

  // Pixel operation to the three banks and the label count
  output logic                   op_valid,
  output logic [3:0]             op_label,
  output logic                   op_lbp_inc,
  output logic [5:0]             op_lbp_bin,
  output logic                   op_p0_inc,
  output logic [5:0]             op_p0_bin,
  output logic                   op_p90_inc,
  output logic [5:0]             op_p90_bin
);
endmodule
