// -----------------------------------------------------------------------------
// clear_end_probe.sv: what the bench offers in the cycle after a bank clear
// -----------------------------------------------------------------------------
//
// Bound into each view's event queue by scripts/clear_end.py, outside the
// bench. It counts the cycles in which the queue's mode has just left the
// refuse mode (the first cycle after a reset's or an enable's bank clear),
// the offers made in that cycle and in the one after, and how many of them
// the queue transferred, and prints the counts at the end of the run.

module clear_end_probe (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] mode,
  input logic       evt_valid,
  input logic       evt_ready,
  input logic       transfer
);
  localparam logic [1:0] MODE_NORMAL = 2'd0;
  localparam logic [1:0] MODE_REFUSE = 2'd2;

  logic [1:0]  mode_q = 2'd3;
  logic        second = 1'b0;
  int unsigned clear_ends = 0;
  int unsigned offers_first = 0;
  int unsigned taken_first = 0;
  int unsigned ready_first = 0;
  int unsigned offers_second = 0;
  int unsigned taken_second = 0;

  always_ff @(posedge clk) begin
    mode_q <= mode;
    second <= 1'b0;
    if (rst_n && mode == MODE_NORMAL && mode_q == MODE_REFUSE) begin
      clear_ends    <= clear_ends + 1;
      offers_first  <= offers_first + (evt_valid ? 1 : 0);
      taken_first   <= taken_first + (transfer ? 1 : 0);
      ready_first   <= ready_first + (evt_ready ? 1 : 0);
      second        <= 1'b1;
    end
    if (second) begin
      offers_second <= offers_second + (evt_valid ? 1 : 0);
      taken_second  <= taken_second + (transfer ? 1 : 0);
    end
  end

  final
    $display("PROBE %m clear_ends=%0d offers_first=%0d taken_first=%0d ready_first=%0d offers_second=%0d taken_second=%0d",
             clear_ends, offers_first, taken_first, ready_first, offers_second, taken_second);
endmodule

bind tda_event_queue clear_end_probe u_clear_end_probe (
  .clk       (clk),
  .rst_n     (rst_n),
  .mode      (mode),
  .evt_valid (evt_valid),
  .evt_ready (evt_ready),
  .transfer  (transfer)
);
