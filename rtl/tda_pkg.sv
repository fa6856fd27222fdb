// -----------------------------------------------------------------------------
// tda_pkg.sv: sizes and codes shared by the accumulator's units
// -----------------------------------------------------------------------------

package tda_pkg;

  // Descriptor lanes (1 or 2), and the least spacing of bank pass words
  localparam int LANES        = 2;
  localparam int PASS_SPACING = (LANES == 2) ? 2 : 4;

  // Line and histogram geometry
  localparam int COLUMNS      = 1024;
  localparam int COLUMN_BITS  = 10;
  localparam int LABELS       = 16;
  localparam int BINS         = 64;
  localparam int WORDS        = 32;
  localparam int BANK_ADDR    = 9;
  localparam int BIN_BITS     = 16;
  localparam int COUNT_BITS   = 20;
  localparam int PAIR_BITS    = 22;
  localparam int QUEUE_DEPTH  = 8;

  // Reciprocal from the divider: R in (2^24, 2^25], exponent e = bit length of D
  localparam int RECIP_BITS   = 26;
  localparam int EXP_BITS     = 5;

  // Bank operation kinds from the sequencer
  localparam logic [1:0] OP_ADD        = 2'd0;
  localparam logic [1:0] OP_READ_CLEAR = 2'd1;
  localparam logic [1:0] OP_CLEAR      = 2'd2;

  // Event kinds held in the queue
  localparam logic [1:0] EVT_MERGE   = 2'd0;
  localparam logic [1:0] EVT_CLOSE   = 2'd1;
  localparam logic [1:0] EVT_CLEAR_B = 2'd2;

  // Cycles from a pixel's port transfer to its bank operation being issued,
  // an upper bound that the window unit keeps; events wait this long
  localparam int PIXEL_TO_BANK = 12;

  // Ring
  localparam logic [7:0]  RING_ADDRESS = 8'h2A;
  localparam logic [15:0] VERSION      = 16'h0100;
  localparam int          STATUS_COUNTERS = 6;

  // Descriptor header marker
  localparam logic [7:0] MARKER = 8'hD5;

endpackage
