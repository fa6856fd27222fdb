// -----------------------------------------------------------------------------
// tda_descriptor.sv: close arbitration, normalization and beat packing
// -----------------------------------------------------------------------------

module tda_descriptor
  import tda_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // Close requests from the two views' engines
  input  logic [1:0]                       close_request,
  input  logic [1:0][3:0]                  close_label,
  input  logic [1:0][COUNT_BITS-1:0]       close_count,
  output logic [1:0]                       close_grant,

  // Bank pass words of the granted close, in address order
  input  logic                             word_valid,
  input  logic [2:0][31:0]                 word_data,

  // Beats to the output buffer
  output logic                             beat_valid,
  output logic                             beat_last,
  output logic [63:0]                      beat_data,
  input  logic                             beat_ready,

  // Clock gate request and status events
  output logic                             active,
  output logic [1:0]                       described
);
endmodule
