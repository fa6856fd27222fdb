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

  localparam logic [15:0] BIN_MAX = 16'hFFFF;

  // ---------------------------------------------------------------------------
  // Slot and issue
  // ---------------------------------------------------------------------------

  logic                 seq_issue;
  logic                 pixel_issue;
  logic                 issue_writes;
  logic                 issue_reads_now;
  logic                 issue_returns_now;
  logic                 issue_clears_now;
  logic [31:0]          issue_addend_now;
  logic                 same_edge_now;

  assign seq_ready   = !pix_valid;
  assign seq_issue   = seq_valid && !pix_valid;
  assign pixel_issue = pix_valid && pix_inc;

  assign issue_writes      = pixel_issue || seq_issue;
  assign issue_reads_now   = pixel_issue || (seq_issue && seq_op != OP_CLEAR);
  assign issue_returns_now = seq_issue && seq_op == OP_READ_CLEAR;
  assign issue_clears_now  = seq_issue && seq_op != OP_ADD;

  // Addend of both halves
  always_comb begin
    if (pix_valid) begin
      issue_addend_now = {15'd0, pix_half, 15'd0, !pix_half};
    end else begin
      issue_addend_now = seq_data;
    end
  end

  // Read port, latched by the macro at the end of the issue cycle
  assign read_enable  = issue_reads_now;
  assign read_address = pix_valid ? pix_address : seq_address;

  // Read and write of one word latched at the same edge
  assign same_edge_now = read_enable && write_enable && read_address == write_address;

  // ---------------------------------------------------------------------------
  // Pipeline registers
  // ---------------------------------------------------------------------------

  // Issue stage: the macro reads the array during this cycle
  logic                 issue_valid;
  logic                 issue_reads;
  logic                 issue_returns;
  logic                 issue_clears;
  logic [BANK_ADDR-1:0] issue_address;
  logic [31:0]          issue_addend;
  logic                 issue_same_edge;

  // Update stage: forwarding, addition and saturation
  logic                 update_valid;
  logic                 update_reads;
  logic                 update_returns;
  logic                 update_clears;
  logic [BANK_ADDR-1:0] update_address;
  logic [31:0]          update_addend;
  logic                 update_same_edge;
  logic                 update_hit0;
  logic                 update_hit1;
  logic                 update_hit2;
  logic [31:0]          read_word;

  // Write register and its copies one and two cycles older
  logic                 write_valid;
  logic [BANK_ADDR-1:0] write_word_address;
  logic [31:0]          write_word;
  logic                 write1_valid;
  logic [BANK_ADDR-1:0] write1_address;
  logic [31:0]          write1_word;
  logic [31:0]          write2_word;

  // Forwarding matches, formed one cycle ahead of their use
  logic                 hit0_next;
  logic                 hit1_next;
  logic                 hit2_next;

  // While the issue stage holds operation t, the update stage holds t-1, the
  // write register t-2 and its first copy t-3. One edge later these become the
  // write register and its two copies that operation t forwards from.
  assign hit0_next = issue_reads && update_valid && issue_address == update_address;
  assign hit1_next = issue_reads && write_valid  && issue_address == write_word_address;
  assign hit2_next = issue_reads && write1_valid && issue_address == write1_address;

  // Issue stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid     <= 1'b0;
      issue_reads     <= 1'b0;
      issue_returns   <= 1'b0;
      issue_clears    <= 1'b0;
      issue_same_edge <= 1'b0;
    end else begin
      issue_valid     <= issue_writes;
      issue_reads     <= issue_reads_now;
      issue_returns   <= issue_returns_now;
      issue_clears    <= issue_clears_now;
      issue_same_edge <= same_edge_now;
    end
  end

  always_ff @(posedge clk) begin
    issue_address <= read_address;
    issue_addend  <= issue_addend_now;
  end

  // Update stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid     <= 1'b0;
      update_reads     <= 1'b0;
      update_returns   <= 1'b0;
      update_clears    <= 1'b0;
      update_same_edge <= 1'b0;
      update_hit0      <= 1'b0;
      update_hit1      <= 1'b0;
      update_hit2      <= 1'b0;
    end else begin
      update_valid     <= issue_valid;
      update_reads     <= issue_reads;
      update_returns   <= issue_returns;
      update_clears    <= issue_clears;
      update_same_edge <= issue_same_edge;
      update_hit0      <= hit0_next;
      update_hit1      <= hit1_next;
      update_hit2      <= hit2_next;

      // Checks
      assert (!(seq_issue && seq_op == 2'd3))
        else $error("tda_bank_port: undefined sequencer operation");
    end
  end

  always_ff @(posedge clk) begin
    update_address <= issue_address;
    update_addend  <= issue_addend;
  end

  // Macro data goes straight into this register, with no reset or enable,
  // because the read path has less than half a cycle after the falling edge
  always_ff @(posedge clk) begin
    read_word <= read_data;
  end

  // ---------------------------------------------------------------------------
  // Update loop
  // ---------------------------------------------------------------------------

  logic [31:0] old_word;
  logic [16:0] low_sum;
  logic [16:0] high_sum;
  logic [15:0] low_bin;
  logic [15:0] high_bin;
  logic [31:0] new_word;

  // Forwarding, youngest first. Every operation writes its whole word and the
  // match takes the whole address, so the half that a pixel leaves alone is
  // forwarded as well and never read stale.
  always_comb begin
    if (update_hit0) begin
      old_word = write_word;
    end else if (update_hit1) begin
      old_word = write1_word;
    end else if (update_hit2) begin
      old_word = write2_word;
    end else begin
      old_word = read_word;
    end
  end

  // Saturating halves
  assign low_sum  = {1'b0, old_word[15:0]}  + {1'b0, update_addend[15:0]};
  assign high_sum = {1'b0, old_word[31:16]} + {1'b0, update_addend[31:16]};
  assign low_bin  = low_sum[16]  ? BIN_MAX : low_sum[15:0];
  assign high_bin = high_sum[16] ? BIN_MAX : high_sum[15:0];

  assign new_word = update_clears ? 32'd0 : {high_bin, low_bin};

  // Write register and copies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid        <= 1'b0;
      write_word_address <= '0;
      write_word         <= '0;
      write1_valid       <= 1'b0;
      write1_address     <= '0;
      write1_word        <= '0;
      write2_word        <= '0;
    end else begin
      write_valid        <= update_valid;
      write_word_address <= update_address;
      write_word         <= new_word;
      write1_valid       <= write_valid;
      write1_address     <= write_word_address;
      write1_word        <= write_word;
      write2_word        <= write1_word;

      // The macro returns undefined data when a read meets a write of its
      // word at one edge. That write is always the second copy's operation,
      // so a hit must replace the data whenever the loop uses it.
      assert (!(update_valid && update_reads && update_same_edge) || update_hit0 || update_hit1 || update_hit2)
        else $error("tda_bank_port: unforwarded read of a word written at the same edge");
    end
  end

  // Port 0 straight from the write register
  assign write_enable  = write_valid;
  assign write_address = write_word_address;
  assign write_data    = write_word;

  // Read-and-clear result, taken from the forwarding mux two cycles after
  // issue. The sequencer registers it.
  assign seq_read_valid = update_valid && update_returns;
  assign seq_read_data  = old_word;

endmodule
