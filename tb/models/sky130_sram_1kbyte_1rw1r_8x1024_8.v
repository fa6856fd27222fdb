// -----------------------------------------------------------------------------
// sky130_sram_1kbyte_1rw1r_8x1024_8.v: line buffer macro model for simulation
// -----------------------------------------------------------------------------

module sky130_sram_1kbyte_1rw1r_8x1024_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  wmask0,
  input  [9:0]  addr0,
  input  [7:0] din0,
  output [7:0] dout0,
  input         clk1,
  input         csb1,
  input  [9:0]  addr1,
  output [7:0] dout1
);

  reg [7:0] mem [0:1023];
  reg        csb0_q;
  reg        web0_q;
  reg wmask0_q;
  reg [9:0]  addr0_q;
  reg [7:0] din0_q;
  reg        csb1_q;
  reg [9:0]  addr1_q;
  reg [7:0] dout1_q;
  reg [7:0] dout0_q;

  // Inputs latched on the rising edge
  always @(posedge clk0) begin
    csb0_q   <= csb0;
    web0_q   <= web0;
    wmask0_q <= wmask0;
    addr0_q  <= addr0;
    din0_q   <= din0;
  end

  always @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
  end

  // Array read and write at the falling edge. A read latched at the same edge
  // as a write of its word returns the inverted old word, standing for the
  // undefined data of the real array.
  always @(negedge clk1) begin
    if (!csb1_q) begin
      if (!csb0_q && !web0_q && addr0_q == addr1_q)
        dout1_q <= ~mem[addr1_q];
      else
        dout1_q <= mem[addr1_q];
    end
  end

  always @(negedge clk0) begin
    if (!csb0_q && web0_q)
      dout0_q <= mem[addr0_q];
    if (!csb0_q && !web0_q) begin
      if (wmask0_q) mem[addr0_q] <= din0_q;
    end
  end

  assign dout0 = dout0_q;
  assign dout1 = dout1_q;

  // Port use of the window unit
  // A column read for a pixel is written in the same line buffer one edge
  // later (first buffer) or two edges later (second buffer). A read without
  // that write is a read that the window does not use. A clk reset in between
  // leaves both ports idle, and a scan shift simulation turns the check off
  // with +sram_port_check=0.
  reg        port_check;
  reg        read_pending [0:1];
  reg [9:0]  read_pending_address [0:1];
  reg        write_before;
  reg [9:0]  write_before_address;
  integer    edges_seen;

  // Pending reads from before the first edges are the start state, not reads
  initial begin
    edges_seen = 0;
    if (!$value$plusargs("sram_port_check=%d", port_check))
      port_check = 1'b1;
  end

  always @(posedge clk0) begin
    if (edges_seen < 3)
      edges_seen <= edges_seen + 1;
    else if (port_check && read_pending[1] === 1'b1
        && !(write_before === 1'b1 && write_before_address === read_pending_address[1])
        && !(csb0 === 1'b0 && web0 === 1'b0 && addr0 === read_pending_address[1])
        && !(csb0 === 1'b1 && csb1 === 1'b1))
      $error("%m: read of column %0d has no write within two edges", read_pending_address[1]);
    read_pending[1]         <= read_pending[0];
    read_pending[0]         <= !csb1;
    read_pending_address[1] <= read_pending_address[0];
    read_pending_address[0] <= addr1;
    write_before            <= !csb0 && !web0;
    write_before_address    <= addr0;
  end

endmodule
