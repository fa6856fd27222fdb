// -----------------------------------------------------------------------------
// tda_sequencer.sv: merge engines, bank clear, view states and closes
// -----------------------------------------------------------------------------

module tda_sequencer
  import tda_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // Control from the ring, clk domain
  input  logic [1:0]                       enable,
  input  logic [15:0]                      min_count,

  // View state, index 0 front and 1 rear
  output logic [1:0]                       run,
  input  logic [1:0]                       counting,
  output logic [1:0][1:0]                  queue_mode,
  output logic [1:0]                       gate_enable,

  // Event queues
  input  logic [1:0]                       head_valid,
  input  logic [1:0][1:0]                  head_kind,
  input  logic [1:0][3:0]                  head_a,
  input  logic [1:0][3:0]                  head_b,
  input  logic [1:0]                       queue_empty,
  output logic [1:0]                       pop,
  output logic [1:0]                       free_valid,
  output logic [1:0][3:0]                  free_label,

  // Bank ports, the three banks of a view in step (0 LBP, 1 0 degree, 2 90 degree)
  output logic [1:0]                       bank_valid,
  input  logic [1:0]                       bank_ready,
  output logic [1:0][1:0]                  bank_op,
  output logic [1:0][BANK_ADDR-1:0]        bank_address,
  output logic [1:0][2:0][31:0]            bank_data,
  input  logic [1:0]                       bank_read_valid,
  input  logic [1:0][2:0][31:0]            bank_read_data,

  // Label counts
  output logic [1:0]                       count_merge_valid,
  output logic [1:0][3:0]                  count_merge_a,
  output logic [1:0][3:0]                  count_merge_b,
  output logic [1:0]                       count_clear_valid,
  output logic [1:0][3:0]                  count_clear_label,
  output logic [1:0]                       count_clear_all,
  output logic [1:0][3:0]                  count_read_label,
  input  logic [1:0][COUNT_BITS-1:0]       count_value,

  // Descriptor unit: close requests, grant, and the bank pass
  output logic [1:0]                       close_request,
  output logic [1:0][3:0]                  close_label,
  output logic [1:0][COUNT_BITS-1:0]       close_count,
  input  logic [1:0]                       close_grant,
  output logic                             word_valid,
  output logic [2:0][31:0]                 word_data,

  // Status events
  output logic [1:0]                       small_close
);

  // ---------------------------------------------------------------------------
  // States and constants
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    VIEW_WAKE,
    VIEW_CLEAR,
    VIEW_RUN,
    VIEW_DRAIN,
    VIEW_OFF
  } view_state_t;

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_MERGE,
    ENGINE_WIPE,
    ENGINE_COUNT,
    ENGINE_DECIDE,
    ENGINE_GRANT,
    ENGINE_PASS
  } engine_state_t;

  localparam logic [1:0] MODE_NORMAL  = 2'd0;
  localparam logic [1:0] MODE_DISCARD = 2'd1;
  localparam logic [1:0] MODE_REFUSE  = 2'd2;

  // The bank ports keep their last outputs while gated, so the clear waits two
  // cycles after the gate opens before it trusts bank_ready.
  localparam int WAKE_CYCLES  = 2;

  // A bank operation writes its macro three cycles after issue. The drain holds
  // the gate open that long past the last pixel operation and the last read.
  localparam int DRAIN_CYCLES = PIXEL_TO_BANK + 4;
  localparam int DRAIN_BITS   = $clog2(DRAIN_CYCLES + 1);

  localparam int SPACING_BITS = $clog2(PASS_SPACING + 1);

  // Merge words read and not yet added, also the data buffer depth
  localparam logic [1:0] MERGE_DEPTH = 2'd2;

  logic [1:0] pass_return;

  // ---------------------------------------------------------------------------
  // Per-view state machine and engine
  // ---------------------------------------------------------------------------

  for (genvar v = 0; v < 2; v++) begin : g_view

    view_state_t                view_state;
    view_state_t                view_next;
    logic [1:0]                 wake_count;
    logic [BANK_ADDR-1:0]       clear_address;
    logic [DRAIN_BITS-1:0]      drain_count;
    logic                       clear_all_pulse;
    logic                       engine_quiet;
    logic                       drained;

    engine_state_t              engine_state;
    logic                       engine_active;
    logic                       engine_start;
    logic [3:0]                 target_label;
    logic [3:0]                 source_label;
    logic [5:0]                 read_word;
    logic [4:0]                 add_word;
    logic [1:0]                 pending;
    logic [1:0]                 held;
    logic                       fill_select;
    logic                       add_select;
    logic [1:0][2:0][31:0]      merge_buffer;
    logic [1:0]                 merge_tag;
    logic [1:0]                 pass_tag;
    logic [SPACING_BITS-1:0]    spacing;
    logic [COUNT_BITS-1:0]      count_latched;
    logic                       request;
    logic                       merge_pulse;
    logic                       clear_pulse;
    logic                       free_pulse;
    logic                       small_pulse;

    logic                       view_clearing;
    logic                       wipe_clear;
    logic                       pass_read;
    logic                       merge_read;
    logic                       merge_add;
    logic                       issue;
    logic                       last_word;

    // View transitions
    assign engine_quiet = (engine_state == ENGINE_IDLE) && (merge_tag == '0) && (pass_tag == '0);
    assign drained      = (drain_count == DRAIN_BITS'(DRAIN_CYCLES));

    always_comb begin
      view_next = view_state;
      case (view_state)
        VIEW_WAKE: begin
          if (wake_count == 2'(WAKE_CYCLES - 1)) begin
            view_next = VIEW_CLEAR;
          end
        end
        // A view disabled during its clear still drains, so that the last
        // clear writes land before the gate stops
        VIEW_CLEAR: begin
          if (issue && (clear_address == '1)) begin
            view_next = enable[v] ? VIEW_RUN : VIEW_DRAIN;
          end
        end
        VIEW_RUN: begin
          if (!enable[v]) begin
            view_next = VIEW_DRAIN;
          end
        end
        VIEW_DRAIN: begin
          if (drained) begin
            view_next = enable[v] ? VIEW_WAKE : VIEW_OFF;
          end
        end
        VIEW_OFF: begin
          if (enable[v]) begin
            view_next = VIEW_WAKE;
          end
        end
        default: begin
          view_next = VIEW_WAKE;
        end
      endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        view_state      <= VIEW_WAKE;
        run[v]          <= 1'b0;
        queue_mode[v]   <= MODE_REFUSE;
        gate_enable[v]  <= 1'b1;
        wake_count      <= '0;
        clear_address   <= '0;
        drain_count     <= '0;
        clear_all_pulse <= 1'b0;
      end else begin
        view_state      <= view_next;
        run[v]          <= (view_next == VIEW_RUN);
        gate_enable[v]  <= (view_next != VIEW_OFF);
        clear_all_pulse <= (view_state == VIEW_WAKE) && (view_next == VIEW_CLEAR);

        case (view_next)
          VIEW_WAKE, VIEW_CLEAR: queue_mode[v] <= MODE_REFUSE;
          VIEW_RUN:              queue_mode[v] <= MODE_NORMAL;
          default:               queue_mode[v] <= MODE_DISCARD;
        endcase

        if (view_state == VIEW_WAKE) begin
          wake_count <= wake_count + 2'd1;
        end else begin
          wake_count <= '0;
        end

        if (view_clearing && issue) begin
          clear_address <= clear_address + 1'b1;
        end

        // Drain count restarts whenever work or pixels remain
        if ((view_state != VIEW_DRAIN) || !engine_quiet || !queue_empty[v] || counting[v]) begin
          drain_count <= '0;
        end else if (!drained) begin
          drain_count <= drain_count + 1'b1;
        end
      end
    end

    assign count_clear_all[v] = clear_all_pulse;

    // Bank operation select
    assign view_clearing = (view_state == VIEW_CLEAR);
    assign wipe_clear    = (engine_state == ENGINE_WIPE);
    assign pass_read     = (engine_state == ENGINE_PASS) && (spacing == '0);
    assign merge_read    = (engine_state == ENGINE_MERGE) && !read_word[5] && (pending != MERGE_DEPTH);
    assign merge_add     = (engine_state == ENGINE_MERGE) && !merge_read && (held != 2'd0);

    assign bank_valid[v] = view_clearing | wipe_clear | pass_read | merge_read | merge_add;
    assign issue         = bank_valid[v] & bank_ready[v];
    assign last_word     = (read_word[4:0] == 5'd31);

    always_comb begin
      if (merge_add) begin
        bank_op[v]      = OP_ADD;
        bank_address[v] = {target_label, add_word};
      end else if (pass_read || merge_read) begin
        bank_op[v]      = OP_READ_CLEAR;
        bank_address[v] = {source_label, read_word[4:0]};
      end else if (view_clearing) begin
        bank_op[v]      = OP_CLEAR;
        bank_address[v] = clear_address;
      end else begin
        bank_op[v]      = OP_CLEAR;
        bank_address[v] = {source_label, read_word[4:0]};
      end
    end

    assign bank_data[v] = merge_buffer[add_select];

    // Event start
    assign engine_active = (view_state == VIEW_RUN) || (view_state == VIEW_DRAIN);
    assign engine_start  = engine_active && (engine_state == ENGINE_IDLE) && head_valid[v];
    assign pop[v]        = engine_start;

    // Engine
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        engine_state  <= ENGINE_IDLE;
        target_label  <= '0;
        source_label  <= '0;
        read_word     <= '0;
        add_word      <= '0;
        pending       <= '0;
        spacing       <= '0;
        count_latched <= '0;
        request       <= 1'b0;
        merge_pulse   <= 1'b0;
        clear_pulse   <= 1'b0;
        free_pulse    <= 1'b0;
        small_pulse   <= 1'b0;
        merge_tag     <= '0;
        pass_tag      <= '0;
      end else begin
        merge_pulse <= 1'b0;
        clear_pulse <= 1'b0;
        free_pulse  <= 1'b0;
        small_pulse <= 1'b0;
        merge_tag   <= {merge_tag[0], issue && merge_read};
        pass_tag    <= {pass_tag[0], issue && pass_read};

        if (spacing != '0) begin
          spacing <= spacing - 1'b1;
        end

        case (engine_state)
          ENGINE_IDLE: begin
            if (engine_start) begin
              target_label <= head_a[v];
              read_word    <= '0;
              add_word     <= '0;
              pending      <= '0;
              spacing      <= '0;
              case (head_kind[v])
                EVT_MERGE: begin
                  source_label <= head_b[v];
                  merge_pulse  <= 1'b1;
                  engine_state <= ENGINE_MERGE;
                end
                EVT_CLOSE: begin
                  source_label <= head_a[v];
                  clear_pulse  <= 1'b1;
                  engine_state <= ENGINE_COUNT;
                end
                default: begin
                  source_label <= head_b[v];
                  clear_pulse  <= 1'b1;
                  engine_state <= ENGINE_WIPE;
                end
              endcase
            end
          end

          // The count is read in the cycle of its clear, which still shows the old value
          ENGINE_COUNT: begin
            count_latched <= count_value[v];
            engine_state  <= ENGINE_DECIDE;
          end

          ENGINE_DECIDE: begin
            if (count_latched < COUNT_BITS'(min_count)) begin
              small_pulse  <= 1'b1;
              engine_state <= ENGINE_WIPE;
            end else begin
              request      <= 1'b1;
              engine_state <= ENGINE_GRANT;
            end
          end

          ENGINE_GRANT: begin
            if (close_grant[v]) begin
              request      <= 1'b0;
              engine_state <= ENGINE_PASS;
            end
          end

          ENGINE_PASS: begin
            if (issue) begin
              read_word <= read_word + 6'd1;
              spacing   <= SPACING_BITS'(PASS_SPACING - 1);
              if (last_word) begin
                free_pulse   <= 1'b1;
                engine_state <= ENGINE_IDLE;
              end
            end
          end

          ENGINE_WIPE: begin
            if (issue) begin
              read_word <= read_word + 6'd1;
              if (last_word) begin
                free_pulse   <= 1'b1;
                engine_state <= ENGINE_IDLE;
              end
            end
          end

          ENGINE_MERGE: begin
            if (issue && merge_read) begin
              read_word <= read_word + 6'd1;
              pending   <= pending + 2'd1;
            end
            if (issue && merge_add) begin
              add_word <= add_word + 5'd1;
              pending  <= pending - 2'd1;
              if (add_word == 5'd31) begin
                free_pulse   <= 1'b1;
                engine_state <= ENGINE_IDLE;
              end
            end
          end

          default: begin
            engine_state <= ENGINE_IDLE;
          end
        endcase

        // Rules taken from the neighbouring units
        assert (bank_read_valid[v] == (merge_tag[1] | pass_tag[1]))
          else $error("view %0d: bank read data not two cycles after its read-clear", v);
        assert (!(pass_tag[1] && pass_return[1 - v]))
          else $error("view %0d: pass words of both views in one cycle", v);
        assert (!close_grant[v] || (engine_state == ENGINE_GRANT))
          else $error("view %0d: close grant without a request", v);
        assert (!(merge_pulse && clear_pulse))
          else $error("view %0d: count merge and clear in one cycle", v);
        assert (!engine_start || (head_kind[v] != 2'd3))
          else $error("view %0d: event of unknown kind at the queue head", v);
        assert (!engine_start || (head_kind[v] != EVT_MERGE) || (head_a[v] != head_b[v]))
          else $error("view %0d: merge of a label into itself", v);
        assert (!bank_valid[v] || gate_enable[v])
          else $error("view %0d: bank operation while the view clock is stopped", v);
        assert ((held <= MERGE_DEPTH) && (pending <= MERGE_DEPTH))
          else $error("view %0d: merge buffer overrun", v);
      end
    end

    // Merge data buffer, filled as read data returns and emptied by adds
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        merge_buffer <= '0;
        fill_select  <= 1'b0;
        add_select   <= 1'b0;
        held         <= '0;
      end else begin
        if (merge_tag[1]) begin
          merge_buffer[fill_select] <= bank_read_data[v];
          fill_select               <= ~fill_select;
        end
        if (issue && merge_add) begin
          add_select <= ~add_select;
        end
        case ({merge_tag[1], issue && merge_add})
          2'b10:   held <= held + 2'd1;
          2'b01:   held <= held - 2'd1;
          default: held <= held;
        endcase
      end
    end

    assign pass_return[v] = pass_tag[1];

    // Count, queue and descriptor outputs
    assign count_merge_valid[v] = merge_pulse;
    assign count_merge_a[v]     = target_label;
    assign count_merge_b[v]     = source_label;
    assign count_clear_valid[v] = clear_pulse;
    assign count_clear_label[v] = source_label;
    assign count_read_label[v]  = source_label;

    assign free_valid[v]    = free_pulse;
    assign free_label[v]    = source_label;
    assign small_close[v]   = small_pulse;

    assign close_request[v] = request;
    assign close_label[v]   = source_label;
    assign close_count[v]   = count_latched;

  end

  // ---------------------------------------------------------------------------
  // Shared word bus to the descriptor unit
  // ---------------------------------------------------------------------------

  // The descriptor unit grants one pass at a time, so at most one view returns
  // pass words in a cycle and the bus is a plain AND-OR of the two views.
  assign word_valid = pass_return[0] | pass_return[1];

  for (genvar b = 0; b < 3; b++) begin : g_word
    assign word_data[b] = ({32{pass_return[0]}} & bank_read_data[0][b])
                        | ({32{pass_return[1]}} & bank_read_data[1][b]);
  end

endmodule
