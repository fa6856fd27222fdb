// -----------------------------------------------------------------------------
// tda_sram_line.sv: line buffer, one 1024x8 macro
// -----------------------------------------------------------------------------

module tda_sram_line (
  input  logic       clk,
  input  logic       read_enable,
  input  logic [9:0] read_address,
  output logic [7:0] read_data,
  input  logic       write_enable,
  input  logic [9:0] write_address,
  input  logic [7:0] write_data
);

  logic [7:0] unused_dout0;

  // Port 0 writes, port 1 reads
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (clk),
    .csb0   (~write_enable),
    .web0   (~write_enable),
    .wmask0 (1'b1),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (unused_dout0),
    .clk1   (clk),
    .csb1   (~read_enable),
    .addr1  (read_address),
    .dout1  (read_data)
  );

  // A read and a write of one column never meet at one edge
  always_ff @(posedge clk) begin
    assert (!(read_enable && write_enable && read_address == write_address))
      else $error("line buffer read and write of column %0d at one edge", read_address);
  end

endmodule
