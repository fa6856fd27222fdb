// -----------------------------------------------------------------------------
// tda_status.sv: status counters and control handshake on clk
// -----------------------------------------------------------------------------

module tda_status
  import tda_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                ring_rst_n,

  // Control word from the ring
  input  logic                                control_toggle,
  input  logic [17:0]                         control_word,
  output logic                                control_ack,
  output logic [1:0]                          enable,
  output logic [15:0]                         min_count,

  // Snapshot handshake
  input  logic                                snapshot_toggle,
  output logic                                snapshot_ack,
  output logic [2*STATUS_COUNTERS-1:0][15:0]  snapshot_data,

  // Events of each view: busy pixel, discard, small close, descriptor, line error, taken off
  input  logic [1:0][STATUS_COUNTERS-1:0]     events
);
endmodule
