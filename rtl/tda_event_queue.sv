// -----------------------------------------------------------------------------
// tda_event_queue.sv: event input register, queue and busy labels
// -----------------------------------------------------------------------------

module tda_event_queue
  import tda_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Segmenter event link
  input  logic                   evt_valid,
  input  logic                   evt_close,
  input  logic [3:0]             evt_a,
  input  logic [3:0]             evt_b,
  output logic                   evt_ready,
  output logic [LABELS-1:0]      evt_busy,

  // View state: 0 normal, 1 discard every event, 2 refuse events
  input  logic [1:0]             mode,

  // Head of the queue for the sequencer
  output logic                   head_valid,
  output logic [1:0]             head_kind,
  output logic [3:0]             head_a,
  output logic [3:0]             head_b,
  input  logic                   pop,
  output logic                   empty,

  // Label freed when its event's work has ended
  input  logic                   free_valid,
  input  logic [3:0]             free_label,

  // Status events
  output logic                   discarded,
  output logic                   taken_off
);

  // Held events at which evt_ready falls. The entries and the acceptance stay
  // at QUEUE_DEPTH when this limit is lowered.
  localparam int READY_LIMIT = 8;

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int HELD_BITS    = $clog2(QUEUE_DEPTH + 1);
  localparam int AGE_STAGES   = PIXEL_TO_BANK - 1;
  localparam int BUSY_LIMIT   = QUEUE_DEPTH + 1;

  localparam logic [1:0] MODE_NORMAL  = 2'd0;
  localparam logic [1:0] MODE_DISCARD = 2'd1;
  localparam logic [1:0] MODE_REFUSE  = 2'd2;

  logic                  ready_q;
  logic                  room_q;
  logic [LABELS-1:0]     busy_q;
  logic [HELD_BITS-1:0]  held;
  logic [HELD_BITS-1:0]  mature;

  // ---------------------------------------------------------------------------
  // Transfer and outcome
  // ---------------------------------------------------------------------------

  // The segmenter's events are taken while room_q is high. In this revision it
  // equals evt_ready, since READY_LIMIT equals QUEUE_DEPTH.
  logic                  transfer;
  logic                  normal;
  logic                  same_label;
  logic                  a_busy;
  logic                  b_busy;
  logic                  queue_event;
  logic                  discard_event;
  logic [1:0]            queue_kind;

  assign transfer   = evt_valid && room_q;
  assign normal     = mode == MODE_NORMAL;
  assign same_label = evt_a == evt_b;
  assign a_busy     = busy_q[evt_a];
  assign b_busy     = busy_q[evt_b];

  // A merge that names a busy A still queues the clear of B
  assign queue_event   = evt_close ? !a_busy : !same_label && !b_busy;
  assign discard_event = evt_close ? a_busy : same_label || b_busy || a_busy;

  always_comb begin
    if (evt_close) begin
      queue_kind = EVT_CLOSE;
    end else if (a_busy) begin
      queue_kind = EVT_CLEAR_B;
    end else begin
      queue_kind = EVT_MERGE;
    end
  end

  logic                  push;
  logic                  discard_pulse;
  logic                  off_pulse;

  assign push          = transfer && normal && queue_event;
  assign discard_pulse = transfer && normal && discard_event;
  assign off_pulse     = transfer && !normal;

  // ---------------------------------------------------------------------------
  // Busy labels
  // ---------------------------------------------------------------------------

  logic [LABELS-1:0]     busy_set;
  logic [LABELS-1:0]     busy_clear;

  // Each bit is set from its own busy value, not through the label mux,
  // because the event fields arrive late from the segmenter
  always_comb begin
    for (int label = 0; label < LABELS; label++) begin
      if (evt_close) begin
        busy_set[label] = transfer && normal && !busy_q[label] && evt_a == 4'(label);
      end else begin
        busy_set[label] = transfer && normal && !busy_q[label] && evt_b == 4'(label) && !same_label;
      end
      busy_clear[label] = free_valid && free_label == 4'(label);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= '0;
    end else begin
      busy_q <= (busy_q & ~busy_clear) | busy_set;
    end
  end

  assign evt_busy = busy_q;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  logic [QUEUE_DEPTH-1:0][1:0] entry_kind;
  logic [QUEUE_DEPTH-1:0][3:0] entry_a;
  logic [QUEUE_DEPTH-1:0][3:0] entry_b;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic                        take;

  assign take = pop && head_valid;

  // The transfer is written straight into an entry, which serves as the
  // event's input register
  always_ff @(posedge clk) begin
    if (push) begin
      entry_kind[write_pointer] <= queue_kind;
      entry_a[write_pointer]    <= evt_a;
      entry_b[write_pointer]    <= evt_b;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  assign head_kind = entry_kind[read_pointer];
  assign head_a    = entry_a[read_pointer];
  assign head_b    = entry_b[read_pointer];

  // ---------------------------------------------------------------------------
  // Head release
  // ---------------------------------------------------------------------------

  // An event reaches the head only PIXEL_TO_BANK cycles after its transfer,
  // once every pixel transferred before it or with it has reached the banks.
  // Events are released in transfer order, so a delay line of pushes and a
  // count of released events are enough.
  logic [AGE_STAGES-1:0] age;
  logic                  released;

  assign released = age[AGE_STAGES-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age <= '0;
    end else begin
      age <= {age[AGE_STAGES-2:0], push};
    end
  end

  // ---------------------------------------------------------------------------
  // Counts, ready and status
  // ---------------------------------------------------------------------------

  logic [HELD_BITS-1:0]  held_kept;
  logic [HELD_BITS-1:0]  held_next;
  logic [HELD_BITS-1:0]  mature_next;
  logic                  ready_next;
  logic                  room_next;

  assign held_kept   = held - HELD_BITS'(take);
  assign held_next   = held_kept + HELD_BITS'(push);
  assign mature_next = mature + HELD_BITS'(released) - HELD_BITS'(take);

  // Both limits are compared before the late push decides between them
  always_comb begin
    ready_next = 1'b0;
    room_next  = 1'b0;
    if (mode == MODE_DISCARD) begin
      ready_next = 1'b1;
      room_next  = 1'b1;
    end else if (mode == MODE_NORMAL) begin
      ready_next = push ? held_kept < HELD_BITS'(READY_LIMIT - 1) : held_kept < HELD_BITS'(READY_LIMIT);
      room_next  = push ? held_kept < HELD_BITS'(QUEUE_DEPTH - 1) : held_kept < HELD_BITS'(QUEUE_DEPTH);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held       <= '0;
      mature     <= '0;
      head_valid <= 1'b0;
      empty      <= 1'b1;
      ready_q    <= 1'b0;
      room_q     <= 1'b0;
      discarded  <= 1'b0;
      taken_off  <= 1'b0;
    end else begin
      held       <= held_next;
      mature     <= mature_next;
      head_valid <= mature_next != '0;
      empty      <= held_next == '0;
      ready_q    <= ready_next;
      room_q     <= room_next;
      discarded  <= discard_pulse;
      taken_off  <= off_pulse;

      // Checks
      assert (!(push && held == HELD_BITS'(QUEUE_DEPTH)))
        else $error("tda_event_queue: event pushed into a full queue");
      assert (!pop || head_valid)
        else $error("tda_event_queue: pop without a released head");
      assert (!free_valid || busy_q[free_label])
        else $error("tda_event_queue: free of a label that is not busy");
      assert (mode == MODE_NORMAL || mode == MODE_DISCARD || mode == MODE_REFUSE)
        else $error("tda_event_queue: undefined view mode");
      assert ($countones(busy_q) <= BUSY_LIMIT)
        else $error("tda_event_queue: more than %0d busy labels", BUSY_LIMIT);
    end
  end

  assign evt_ready = ready_q;

endmodule
