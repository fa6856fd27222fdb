// -----------------------------------------------------------------------------
// tda_event_queue.sv: event input register, queue and busy labels
// -----------------------------------------------------------------------------

module tda_event_queue
  import tda_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Segmenter event link
  input  logic                   evt_valid,
  input  logic                   evt_close,
  input  logic [3:0]             evt_a,
  input  logic [3:0]             evt_b,
  output logic                   evt_ready,
  output logic [LABELS-1:0]      evt_busy,

  // View state: 0 normal, 1 discard every event, 2 refuse events
  input  logic [1:0]             mode,

  // Head of the queue for the sequencer
  output logic                   head_valid,
  output logic [1:0]             head_kind,
  output logic [3:0]             head_a,
  output logic [3:0]             head_b,
  input  logic                   pop,
  output logic                   empty,

  // Label freed when its event's work has ended
  input  logic                   free_valid,
  input  logic [3:0]             free_label,

  // Status events
  output logic                   discarded,
  output logic                   taken_off
);
endmodule
