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

  // Log2 estimate table, T(i) = round(256 log2(1 + (2i + 1) / 128))
  function automatic logic [7:0] log2_fraction(input logic [5:0] index);
    logic [7:0] table_values [64];
    table_values = '{
      8'd3,   8'd9,   8'd14,  8'd20,  8'd25,  8'd30,  8'd36,  8'd41,
      8'd46,  8'd51,  8'd56,  8'd61,  8'd66,  8'd71,  8'd75,  8'd80,
      8'd85,  8'd89,  8'd94,  8'd98,  8'd103, 8'd107, 8'd111, 8'd116,
      8'd120, 8'd124, 8'd128, 8'd132, 8'd136, 8'd140, 8'd144, 8'd148,
      8'd152, 8'd155, 8'd159, 8'd163, 8'd167, 8'd170, 8'd174, 8'd178,
      8'd181, 8'd185, 8'd188, 8'd192, 8'd195, 8'd198, 8'd202, 8'd205,
      8'd208, 8'd212, 8'd215, 8'd218, 8'd221, 8'd224, 8'd228, 8'd231,
      8'd234, 8'd237, 8'd240, 8'd243, 8'd246, 8'd249, 8'd252, 8'd255
    };
    return table_values[index];
  endfunction

endpackage
