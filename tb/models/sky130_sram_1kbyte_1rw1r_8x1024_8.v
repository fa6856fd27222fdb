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

endmodule
