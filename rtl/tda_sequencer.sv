// -----------------------------------------------------------------------------
// tda_sequencer.sv: merge engines, bank clear, view states and closes
// -----------------------------------------------------------------------------

module tda_sequencer
  import tda_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // Control from the ring, clk domain
  input  logic [1:0]                       enable,
  input  logic [15:0]                      min_count,

  // View state, index 0 front and 1 rear
  output logic [1:0]                       run,
  input  logic [1:0]                       counting,
  output logic [1:0][1:0]                  queue_mode,
  output logic [1:0]                       gate_enable,

  // Event queues
  input  logic [1:0]                       head_valid,
  input  logic [1:0][1:0]                  head_kind,
  input  logic [1:0][3:0]                  head_a,
  input  logic [1:0][3:0]                  head_b,
  input  logic [1:0]                       queue_empty,
  output logic [1:0]                       pop,
  output logic [1:0]                       free_valid,
  output logic [1:0][3:0]                  free_label,

  // Bank ports, the three banks of a view in step (0 LBP, 1 0 degree, 2 90 degree)
  output logic [1:0]                       bank_valid,
  input  logic [1:0]                       bank_ready,
  output logic [1:0][1:0]                  bank_op,
  output logic [1:0][BANK_ADDR-1:0]        bank_address,
  output logic [1:0][2:0][31:0]            bank_data,
  input  logic [1:0]                       bank_read_valid,
  input  logic [1:0][2:0][31:0]            bank_read_data,

  // Label counts
  output logic [1:0]                       count_merge_valid,
  output logic [1:0][3:0]                  count_merge_a,
  output logic [1:0][3:0]                  count_merge_b,
  output logic [1:0]                       count_clear_valid,
  output logic [1:0][3:0]                  count_clear_label,
  output logic [1:0]                       count_clear_all,
  output logic [1:0][3:0]                  count_read_label,
  input  logic [1:0][COUNT_BITS-1:0]       count_value,

  // Descriptor unit: close requests, grant, and the bank pass
  output logic [1:0]                       close_request,
  output logic [1:0][3:0]                  close_label,
  output logic [1:0][COUNT_BITS-1:0]       close_count,
  input  logic [1:0]                       close_grant,
  output logic                             word_valid,
  output logic [2:0][31:0]                 word_data,

  // Status events
  output logic [1:0]                       small_close
);
endmodule
