// -----------------------------------------------------------------------------
// tda_desc_out.sv: descriptor link skid buffer
// -----------------------------------------------------------------------------

module tda_desc_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_last,
  input  logic [63:0] in_data,
  output logic        in_ready,
  output logic        desc_valid,
  output logic        desc_last,
  output logic [63:0] desc_data,
  input  logic        desc_ready
);
endmodule
