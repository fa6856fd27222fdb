// -----------------------------------------------------------------------------
// tda_bank_port.sv: read-modify-write pipeline of one histogram bank
// -----------------------------------------------------------------------------

module tda_bank_port
  import tda_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Pixel operation, which owns the slot when valid
  input  logic                   pix_valid,
  input  logic                   pix_inc,
  input  logic [BANK_ADDR-1:0]   pix_address,
  input  logic                   pix_half,

  // Sequencer operation, issued when valid and ready
  input  logic                   seq_valid,
  output logic                   seq_ready,
  input  logic [1:0]             seq_op,
  input  logic [BANK_ADDR-1:0]   seq_address,
  input  logic [31:0]            seq_data,

  // Word read by a read-and-clear, a fixed number of cycles after issue
  output logic                   seq_read_valid,
  output logic [31:0]            seq_read_data,

  // Bank macro
  output logic                   read_enable,
  output logic [BANK_ADDR-1:0]   read_address,
  input  logic [31:0]            read_data,
  output logic                   write_enable,
  output logic [BANK_ADDR-1:0]   write_address,
  output logic [31:0]            write_data
);
endmodule
