// -----------------------------------------------------------------------------
// tda_pixel_in.sv: pixel port registers, column count and line check
// -----------------------------------------------------------------------------

module tda_pixel_in
  import tda_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Segmenter pixel port
  input  logic                   pix_valid,
  input  logic                   pix_sol,
  input  logic [7:0]             pix_gray,
  input  logic [3:0]             pix_label,
  input  logic                   pix_same_left,
  input  logic                   pix_same_above,
  input  logic                   pix_interior,

  // View state
  input  logic [LABELS-1:0]      busy,
  input  logic                   run,
  output logic                   counting,

  // To the window unit
  output logic                   out_valid,
  output logic                   out_sol,
  output logic [COLUMN_BITS-1:0] out_column,
  output logic [7:0]             out_gray,
  output logic [3:0]             out_label,
  output logic                   out_same_left,
  output logic                   out_same_above,
  output logic                   out_interior,
  output logic                   out_count,

  // Status events
  output logic                   busy_pixel,
  output logic                   line_error
);

  localparam logic [COLUMN_BITS-1:0] LAST_COLUMN = COLUMN_BITS'(COLUMNS - 1);

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic              port_valid;
  logic              port_sol;
  logic [7:0]        port_gray;
  logic [3:0]        port_label;
  logic              port_same_left;
  logic              port_same_above;
  logic              port_interior;
  logic [LABELS-1:0] port_busy;

  // The busy vector is delayed by one cycle so that the registered pixel
  // meets the busy labels that were driven in its own port cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid      <= 1'b0;
      port_sol        <= 1'b0;
      port_gray       <= '0;
      port_label      <= '0;
      port_same_left  <= 1'b0;
      port_same_above <= 1'b0;
      port_interior   <= 1'b0;
      port_busy       <= '0;
    end else begin
      port_valid      <= pix_valid;
      port_sol        <= pix_sol;
      port_gray       <= pix_gray;
      port_label      <= pix_label;
      port_same_left  <= pix_same_left;
      port_same_above <= pix_same_above;
      port_interior   <= pix_interior;
      port_busy       <= busy;
    end
  end

  // ---------------------------------------------------------------------------
  // Line starts and counting
  // ---------------------------------------------------------------------------

  logic       line_start;
  logic [1:0] starts_seen;
  logic       count_pixel;
  logic       label_busy;

  assign line_start = port_valid & port_sol;
  assign label_busy = port_busy[port_label];

  // A line start decides counting for its own pixel and the rest of the line
  assign count_pixel = port_sol ? (run & (starts_seen == 2'd2)) : counting;

  // Line starts seen since run last rose, held at two
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      starts_seen <= 2'd0;
      counting    <= 1'b0;
    end else begin
      if (!run) begin
        starts_seen <= 2'd0;
      end else if (line_start && starts_seen != 2'd2) begin
        starts_seen <= starts_seen + 2'd1;
      end

      if (line_start) begin
        counting <= count_pixel;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Column and line check
  // ---------------------------------------------------------------------------

  logic line_known;
  logic line_overrun;
  logic column_last;
  logic length_error;

  assign column_last = out_column == LAST_COLUMN;

  // A line start must follow exactly 1,024 pixels, and the 1,025th pixel of a
  // line is flagged once. The overrun keeps the next line start in error.
  assign length_error = port_sol ? (line_overrun | ~column_last) : (~line_overrun & column_last);

  // Checking waits for the first line start while the view runs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_known   <= 1'b0;
      line_overrun <= 1'b0;
    end else begin
      if (!run) begin
        line_known <= 1'b0;
      end else if (line_start) begin
        line_known <= 1'b1;
      end

      if (port_valid) begin
        line_overrun <= ~port_sol & (line_overrun | column_last);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------

  // Pixels reach the window only while the view runs or still counts. A
  // stopped view then leaves the window empty before its clock gate closes,
  // and its line buffers are refilled before counting restarts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid      <= 1'b0;
      out_sol        <= 1'b0;
      out_column     <= LAST_COLUMN;
      out_gray       <= '0;
      out_label      <= '0;
      out_same_left  <= 1'b0;
      out_same_above <= 1'b0;
      out_interior   <= 1'b0;
      out_count      <= 1'b0;
      busy_pixel     <= 1'b0;
      line_error     <= 1'b0;
    end else begin
      out_valid      <= port_valid & (run | counting);
      out_sol        <= port_sol;
      out_gray       <= port_gray;
      out_label      <= port_label;
      out_same_left  <= port_same_left;
      out_same_above <= port_same_above;
      out_interior   <= port_interior;
      out_count      <= port_valid & count_pixel & ~label_busy;
      busy_pixel     <= port_valid & count_pixel & label_busy;
      line_error     <= port_valid & line_known & length_error;

      // Past the last column the count wraps, as does the line buffer address
      if (port_valid) begin
        out_column <= port_sol ? '0 : out_column + 1'b1;
      end
    end
  end

endmodule
