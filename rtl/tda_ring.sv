// -----------------------------------------------------------------------------
// tda_ring.sv: ring framing and registers on ring_clk
// -----------------------------------------------------------------------------

module tda_ring
  import tda_pkg::*;
(
  input  logic                                ring_clk,
  input  logic                                ring_rst_n,
  input  logic                                ring_in_valid,
  input  logic [7:0]                          ring_in_data,
  output logic                                ring_out_valid,
  output logic [7:0]                          ring_out_data,

  // Control word sent continuously to clk: {min_count, enable}
  output logic                                control_toggle,
  output logic [17:0]                         control_word,
  input  logic                                control_ack,

  // Snapshot of the status counters
  output logic                                snapshot_toggle,
  input  logic                                snapshot_ack,
  input  logic [2*STATUS_COUNTERS-1:0][15:0]  snapshot_data
);
endmodule
