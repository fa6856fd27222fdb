// -----------------------------------------------------------------------------
// tda_ring.sv: ring framing and registers on ring_clk
// -----------------------------------------------------------------------------

module tda_ring
  import tda_pkg::*;
(
  input  logic                                ring_clk,
  input  logic                                ring_rst_n,
  input  logic                                ring_in_valid,
  input  logic [7:0]                          ring_in_data,
  output logic                                ring_out_valid,
  output logic [7:0]                          ring_out_data,

  // Control word sent continuously to clk: {min_count, enable}
  output logic                                control_toggle,
  output logic [17:0]                         control_word,
  input  logic                                control_ack,

  // Snapshot of the status counters
  output logic                                snapshot_toggle,
  input  logic                                snapshot_ack,
  input  logic [2*STATUS_COUNTERS-1:0][15:0]  snapshot_data
);

  // Register addresses
  localparam logic [6:0] CONTROL   = 7'h00;
  localparam logic [6:0] MIN_COUNT = 7'h01;
  localparam logic [6:0] SNAPSHOT  = 7'h02;
  localparam logic [6:0] REVISION  = 7'h03;

  // Reset values
  localparam logic [1:0]  ENABLE_RESET    = 2'b11;
  localparam logic [15:0] MIN_COUNT_RESET = 16'd1;

  // ---------------------------------------------------------------------------
  // Framing
  // ---------------------------------------------------------------------------

  logic [1:0] byte_index;
  logic       addressed;
  logic       write_command;
  logic [6:0] register_address;
  logic [7:0] data_low;
  logic [7:0] reply_high;
  logic       reply;
  logic       write_now;

  // Position of the byte now on ring_in within its frame
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      byte_index <= 2'd0;
    end else if (ring_in_valid) begin
      byte_index <= byte_index + 2'd1;
    end else begin
      byte_index <= 2'd0;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      addressed        <= 1'b0;
      write_command    <= 1'b0;
      register_address <= '0;
      data_low         <= '0;
    end else if (ring_in_valid) begin
      case (byte_index)
        2'd0: addressed <= ring_in_data == RING_ADDRESS;
        2'd1: {write_command, register_address} <= ring_in_data;
        2'd2: data_low <= ring_in_data;
        default: ;
      endcase
    end
  end

  assign reply     = addressed & ~write_command;
  assign write_now = ring_in_valid & (byte_index == 2'd3) & addressed & write_command;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic [1:0]  enable;
  logic [15:0] min_count;
  logic [1:0]  enable_next;
  logic [15:0] min_count_next;
  logic        snapshot_write;
  logic        snapshot_done;

  always_comb begin
    enable_next    = enable;
    min_count_next = min_count;
    if (write_now && register_address == CONTROL) begin
      enable_next = data_low[1:0];
    end
    if (write_now && register_address == MIN_COUNT) begin
      min_count_next = {ring_in_data, data_low};
    end
  end

  assign snapshot_write = write_now & (register_address == SNAPSHOT) & data_low[0];

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      enable    <= ENABLE_RESET;
      min_count <= MIN_COUNT_RESET;
    end else begin
      enable    <= enable_next;
      min_count <= min_count_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Register reads
  // ---------------------------------------------------------------------------

  logic [15:0] read_value;
  logic        counter_address;
  logic [3:0]  counter_index;
  logic [15:0] counter_value;

  // Counters of the front view at 0x10 to 0x15 and of the rear at 0x18 to 0x1D
  assign counter_address = (register_address[6:4] == 3'b001) & (register_address[2:0] < 3'd6);
  assign counter_index   = register_address[3] ? 4'd6 + {1'b0, register_address[2:0]} : {1'b0, register_address[2:0]};

  always_comb begin
    counter_value = '0;
    for (int i = 0; i < 2 * STATUS_COUNTERS; i++) begin
      if (counter_index == 4'(i)) begin
        counter_value = snapshot_data[i];
      end
    end
  end

  // The snapshot copies are read only once the handshake has completed, so
  // they are stable here.
  always_comb begin
    read_value = '0;
    case (register_address)
      CONTROL:   read_value = {14'd0, enable};
      MIN_COUNT: read_value = min_count;
      SNAPSHOT:  read_value = {15'd0, snapshot_done};
      REVISION:  read_value = VERSION;
      default: begin
        if (counter_address && snapshot_done) begin
          read_value = counter_value;
        end
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Forwarding
  // ---------------------------------------------------------------------------

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
      reply_high     <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (ring_in_valid && reply && byte_index == 2'd2) begin
        ring_out_data <= read_value[7:0];
        reply_high    <= read_value[15:8];
      end else if (ring_in_valid && reply && byte_index == 2'd3) begin
        ring_out_data <= reply_high;
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Control handshake
  // ---------------------------------------------------------------------------

  logic control_ack_sync;
  logic control_live;
  logic control_send;

  tda_sync u_control_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (control_ack),
    .q     (control_ack_sync)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      control_live <= 1'b0;
    end else begin
      control_live <= 1'b1;
    end
  end

  // The whole word is sent again as soon as the previous one is acknowledged
  assign control_send = control_live & (control_ack_sync == control_toggle);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      control_toggle <= 1'b0;
    end else if (control_send) begin
      control_toggle <= ~control_toggle;
    end
  end

  // The word has no reset and loads only with a toggle flip. A reset that
  // changed it could do so under a capture already on its way in the clk
  // domain. The first flip after a ring reset carries the reset values.
  always_ff @(posedge ring_clk) begin
    if (control_send) begin
      control_word <= {min_count_next, enable_next};
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot handshake
  // ---------------------------------------------------------------------------

  logic snapshot_ack_sync;
  logic snapshot_pending;
  logic snapshot_again;

  tda_sync u_snapshot_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (snapshot_ack),
    .q     (snapshot_ack_sync)
  );

  // A request made while one is pending is sent after it, so the toggle never
  // moves twice before an ack. Completion compares the ack with the toggle
  // rather than waiting for an ack edge, because a clk reset clears the ack.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      snapshot_toggle  <= 1'b0;
      snapshot_pending <= 1'b0;
      snapshot_again   <= 1'b0;
      snapshot_done    <= 1'b0;
    end else if (snapshot_write) begin
      snapshot_done <= 1'b0;
      if (snapshot_pending) begin
        snapshot_again <= 1'b1;
      end else begin
        snapshot_toggle  <= ~snapshot_toggle;
        snapshot_pending <= 1'b1;
      end
    end else if (snapshot_pending && snapshot_ack_sync == snapshot_toggle) begin
      if (snapshot_again) begin
        snapshot_toggle <= ~snapshot_toggle;
        snapshot_again  <= 1'b0;
      end else begin
        snapshot_pending <= 1'b0;
        snapshot_done    <= 1'b1;
      end
    end
  end

endmodule
