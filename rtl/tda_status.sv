// -----------------------------------------------------------------------------
// tda_status.sv: status counters and control handshake on clk
// -----------------------------------------------------------------------------

module tda_status
  import tda_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                ring_rst_n,

  // Control word from the ring
  input  logic                                control_toggle,
  input  logic [17:0]                         control_word,
  output logic                                control_ack,
  output logic [1:0]                          enable,
  output logic [15:0]                         min_count,

  // Snapshot handshake
  input  logic                                snapshot_toggle,
  output logic                                snapshot_ack,
  output logic [2*STATUS_COUNTERS-1:0][15:0]  snapshot_data,

  // Events of each view: busy pixel, discard, small close, descriptor, line error, taken off
  input  logic [1:0][STATUS_COUNTERS-1:0]     events
);

  localparam int COUNTERS = 2 * STATUS_COUNTERS;

  // ---------------------------------------------------------------------------
  // Ring reset and toggles into clk
  // ---------------------------------------------------------------------------

  logic       ring_running;
  logic [1:0] toggle_sync;
  logic       control_request;
  logic       snapshot_request;

  assign control_request = toggle_sync[0];

  tda_sync u_ring_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_rst_n),
    .q     (ring_running)
  );

  tda_sync #(
    .WIDTH (2)
  ) u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({snapshot_toggle, control_toggle}),
    .q     (toggle_sync)
  );

  // A ring reset clears the snapshot toggle at once. One more stage makes the
  // reset visible here no later than the toggle change it causes, even with
  // one late resolution, so that change is never taken for a request. The
  // control toggle needs no such stage, because its word has no reset and a
  // capture caused by the reset takes the word that was already sent.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_request <= 1'b0;
    end else begin
      snapshot_request <= toggle_sync[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  // The ack follows the ring's reset state while the ring reset is seen, so
  // the first toggle after its release is a real transfer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_ack <= 1'b0;
      enable      <= 2'b11;
      min_count   <= 16'd1;
    end else if (!ring_running) begin
      control_ack <= 1'b0;
    end else if (control_request != control_ack) begin
      control_ack <= control_request;
      enable      <= control_word[1:0];
      min_count   <= control_word[17:2];
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot handshake
  // ---------------------------------------------------------------------------

  logic [4:0] settle;
  logic       armed;
  logic       take_snapshot;

  // After a clk reset the ack adopts the ring's toggle without a snapshot.
  // The ack was lost in the reset, so a toggle that differs from it can be an
  // old, answered request, and acting on it would clear the counters unasked.
  // The window covers the three request stages and one late resolution.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[3:0], 1'b1};
    end
  end

  assign armed         = settle[4];
  assign take_snapshot = ring_running & armed & (snapshot_request != snapshot_ack);

  // The ack follows the request in every state. While the ring reset is seen
  // the request falls to the ring's reset toggle without a snapshot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= snapshot_request;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  logic [COUNTERS-1:0]            event_seen;
  logic [COUNTERS-1:0][15:0]      count;

  // Events are registered first because they come from across the block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_seen <= '0;
    end else begin
      event_seen <= events;
    end
  end

  // A snapshot copies and clears every counter at one edge. An event at that
  // edge counts in the new period.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count         <= '0;
      snapshot_data <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (take_snapshot) begin
          count[i] <= {15'd0, event_seen[i]};
        end else if (event_seen[i] && count[i] != 16'hFFFF) begin
          count[i] <= count[i] + 16'd1;
        end
      end

      if (take_snapshot) begin
        snapshot_data <= count;
      end
    end
  end

endmodule
