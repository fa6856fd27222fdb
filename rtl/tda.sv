// -----------------------------------------------------------------------------
// tda.sv: texture descriptor accumulator, top level
// -----------------------------------------------------------------------------

module tda
  import tda_pkg::*;
(
  // Clocks, resets and test
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // Front view pixels and events
  input  logic        front_pix_valid,
  input  logic        front_pix_sol,
  input  logic [7:0]  front_pix_gray,
  input  logic [3:0]  front_pix_label,
  input  logic        front_pix_same_left,
  input  logic        front_pix_same_above,
  input  logic        front_pix_interior,
  input  logic        front_evt_valid,
  input  logic        front_evt_close,
  input  logic [3:0]  front_evt_a,
  input  logic [3:0]  front_evt_b,
  output logic        front_evt_ready,
  output logic [15:0] front_evt_busy,

  // Rear view pixels and events
  input  logic        rear_pix_valid,
  input  logic        rear_pix_sol,
  input  logic [7:0]  rear_pix_gray,
  input  logic [3:0]  rear_pix_label,
  input  logic        rear_pix_same_left,
  input  logic        rear_pix_same_above,
  input  logic        rear_pix_interior,
  input  logic        rear_evt_valid,
  input  logic        rear_evt_close,
  input  logic [3:0]  rear_evt_a,
  input  logic [3:0]  rear_evt_b,
  output logic        rear_evt_ready,
  output logic [15:0] rear_evt_busy,

  // Descriptor link
  output logic        desc_valid,
  output logic        desc_last,
  output logic [63:0] desc_data,
  input  logic        desc_ready,

  // Register ring
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data
);

  // ---------------------------------------------------------------------------
  // Resets and clock gates
  // ---------------------------------------------------------------------------

  logic core_rst_n;
  logic ring_side_rst_n;

  tda_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  tda_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_side_rst_n)
  );

  logic [1:0] gate_enable;
  logic [1:0] view_clk;
  logic       descriptor_active;
  logic [1:0] close_request;
  logic       descriptor_clk;

  tda_clock_gate u_front_gate (
    .clk       (clk),
    .enable    (gate_enable[0]),
    .scan_en   (scan_en),
    .gated_clk (view_clk[0])
  );

  tda_clock_gate u_rear_gate (
    .clk       (clk),
    .enable    (gate_enable[1]),
    .scan_en   (scan_en),
    .gated_clk (view_clk[1])
  );

  tda_clock_gate u_descriptor_gate (
    .clk       (clk),
    .enable    (descriptor_active | (|close_request)),
    .scan_en   (scan_en),
    .gated_clk (descriptor_clk)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Per-view signals, index 0 front and 1 rear
  // ---------------------------------------------------------------------------

  logic [1:0]                       run;
  logic [1:0]                       counting;
  logic [1:0][1:0]                  queue_mode;
  logic [1:0]                       head_valid;
  logic [1:0][1:0]                  head_kind;
  logic [1:0][3:0]                  head_a;
  logic [1:0][3:0]                  head_b;
  logic [1:0]                       queue_empty;
  logic [1:0]                       pop;
  logic [1:0]                       free_valid;
  logic [1:0][3:0]                  free_label;
  logic [1:0][LABELS-1:0]           busy;

  logic [1:0]                       pixel_valid;
  logic [1:0]                       pixel_sol;
  logic [1:0][COLUMN_BITS-1:0]      pixel_column;
  logic [1:0][7:0]                  pixel_gray;
  logic [1:0][3:0]                  pixel_label;
  logic [1:0]                       pixel_same_left;
  logic [1:0]                       pixel_same_above;
  logic [1:0]                       pixel_interior;
  logic [1:0]                       pixel_count;

  logic [1:0]                       op_valid;
  logic [1:0][3:0]                  op_label;
  logic [1:0][2:0]                  op_inc;
  logic [1:0][2:0][5:0]             op_bin;

  logic [1:0]                       bank_valid;
  logic [1:0]                       bank_ready;
  logic [1:0][2:0]                  bank_port_ready;
  logic [1:0][1:0]                  bank_op;
  logic [1:0][BANK_ADDR-1:0]        bank_address;
  logic [1:0][2:0][31:0]            bank_data;
  logic [1:0]                       bank_read_valid;
  logic [1:0][2:0]                  bank_port_read_valid;
  logic [1:0][2:0][31:0]            bank_read_data;

  logic [1:0][2:0]                  sram_read_enable;
  logic [1:0][2:0][BANK_ADDR-1:0]   sram_read_address;
  logic [1:0][2:0][31:0]            sram_read_data;
  logic [1:0][2:0]                  sram_write_enable;
  logic [1:0][2:0][BANK_ADDR-1:0]   sram_write_address;
  logic [1:0][2:0][31:0]            sram_write_data;

  logic [1:0][1:0]                  line_read_enable;
  logic [1:0][1:0][COLUMN_BITS-1:0] line_read_address;
  logic [1:0][1:0][7:0]             line_read_data;
  logic [1:0][1:0]                  line_write_enable;
  logic [1:0][1:0][COLUMN_BITS-1:0] line_write_address;
  logic [1:0][1:0][7:0]             line_write_data;

  logic [1:0]                       count_merge_valid;
  logic [1:0][3:0]                  count_merge_a;
  logic [1:0][3:0]                  count_merge_b;
  logic [1:0]                       count_clear_valid;
  logic [1:0][3:0]                  count_clear_label;
  logic [1:0]                       count_clear_all;
  logic [1:0][3:0]                  count_read_label;
  logic [1:0][COUNT_BITS-1:0]       count_value;

  logic [1:0][STATUS_COUNTERS-1:0]  status_events;
  logic [1:0]                       small_close;
  logic [1:0]                       described;

  logic [1:0]                       evt_valid;
  logic [1:0]                       evt_close;
  logic [1:0][3:0]                  evt_a;
  logic [1:0][3:0]                  evt_b;
  logic [1:0]                       evt_ready;

  assign evt_valid[0] = front_evt_valid;
  assign evt_close[0] = front_evt_close;
  assign evt_a[0]     = front_evt_a;
  assign evt_b[0]     = front_evt_b;
  assign evt_valid[1] = rear_evt_valid;
  assign evt_close[1] = rear_evt_close;
  assign evt_a[1]     = rear_evt_a;
  assign evt_b[1]     = rear_evt_b;

  assign front_evt_ready = evt_ready[0];
  assign rear_evt_ready  = evt_ready[1];
  assign front_evt_busy  = busy[0];
  assign rear_evt_busy   = busy[1];

  // ---------------------------------------------------------------------------
  // Front view
  // ---------------------------------------------------------------------------

  tda_pixel_in u_front_pixel_in (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .pix_valid      (front_pix_valid),
    .pix_sol        (front_pix_sol),
    .pix_gray       (front_pix_gray),
    .pix_label      (front_pix_label),
    .pix_same_left  (front_pix_same_left),
    .pix_same_above (front_pix_same_above),
    .pix_interior   (front_pix_interior),
    .busy           (busy[0]),
    .run            (run[0]),
    .counting       (counting[0]),
    .out_valid      (pixel_valid[0]),
    .out_sol        (pixel_sol[0]),
    .out_column     (pixel_column[0]),
    .out_gray       (pixel_gray[0]),
    .out_label      (pixel_label[0]),
    .out_same_left  (pixel_same_left[0]),
    .out_same_above (pixel_same_above[0]),
    .out_interior   (pixel_interior[0]),
    .out_count      (pixel_count[0]),
    .busy_pixel     (status_events[0][0]),
    .line_error     (status_events[0][4])
  );

  tda_window u_front_window (
    .clk                 (view_clk[0]),
    .rst_n               (core_rst_n),
    .in_valid            (pixel_valid[0]),
    .in_sol              (pixel_sol[0]),
    .in_column           (pixel_column[0]),
    .in_gray             (pixel_gray[0]),
    .in_label            (pixel_label[0]),
    .in_same_left        (pixel_same_left[0]),
    .in_same_above       (pixel_same_above[0]),
    .in_interior         (pixel_interior[0]),
    .in_count            (pixel_count[0]),
    .line0_read_enable   (line_read_enable[0][0]),
    .line0_read_address  (line_read_address[0][0]),
    .line0_read_data     (line_read_data[0][0]),
    .line0_write_enable  (line_write_enable[0][0]),
    .line0_write_address (line_write_address[0][0]),
    .line0_write_data    (line_write_data[0][0]),
    .line1_read_enable   (line_read_enable[0][1]),
    .line1_read_address  (line_read_address[0][1]),
    .line1_read_data     (line_read_data[0][1]),
    .line1_write_enable  (line_write_enable[0][1]),
    .line1_write_address (line_write_address[0][1]),
    .line1_write_data    (line_write_data[0][1]),
    .op_valid            (op_valid[0]),
    .op_label            (op_label[0]),
    .op_lbp_inc          (op_inc[0][0]),
    .op_lbp_bin          (op_bin[0][0]),
    .op_p0_inc           (op_inc[0][1]),
    .op_p0_bin           (op_bin[0][1]),
    .op_p90_inc          (op_inc[0][2]),
    .op_p90_bin          (op_bin[0][2])
  );

  tda_sram_line u_front_line0 (
    .clk           (view_clk[0]),
    .read_enable   (line_read_enable[0][0]),
    .read_address  (line_read_address[0][0]),
    .read_data     (line_read_data[0][0]),
    .write_enable  (line_write_enable[0][0]),
    .write_address (line_write_address[0][0]),
    .write_data    (line_write_data[0][0])
  );

  tda_sram_line u_front_line1 (
    .clk           (view_clk[0]),
    .read_enable   (line_read_enable[0][1]),
    .read_address  (line_read_address[0][1]),
    .read_data     (line_read_data[0][1]),
    .write_enable  (line_write_enable[0][1]),
    .write_address (line_write_address[0][1]),
    .write_data    (line_write_data[0][1])
  );

  tda_bank_port u_front_port_lbp (
    .clk            (view_clk[0]),
    .rst_n          (core_rst_n),
    .pix_valid      (op_valid[0]),
    .pix_inc        (op_inc[0][0]),
    .pix_address    ({op_label[0], op_bin[0][0][5:1]}),
    .pix_half       (op_bin[0][0][0]),
    .seq_valid      (bank_valid[0]),
    .seq_ready      (bank_port_ready[0][0]),
    .seq_op         (bank_op[0]),
    .seq_address    (bank_address[0]),
    .seq_data       (bank_data[0][0]),
    .seq_read_valid (bank_port_read_valid[0][0]),
    .seq_read_data  (bank_read_data[0][0]),
    .read_enable    (sram_read_enable[0][0]),
    .read_address   (sram_read_address[0][0]),
    .read_data      (sram_read_data[0][0]),
    .write_enable   (sram_write_enable[0][0]),
    .write_address  (sram_write_address[0][0]),
    .write_data     (sram_write_data[0][0])
  );

  tda_sram_bank u_front_bank_lbp (
    .clk           (view_clk[0]),
    .read_enable   (sram_read_enable[0][0]),
    .read_address  (sram_read_address[0][0]),
    .read_data     (sram_read_data[0][0]),
    .write_enable  (sram_write_enable[0][0]),
    .write_address (sram_write_address[0][0]),
    .write_data    (sram_write_data[0][0])
  );

  tda_bank_port u_front_port_p0 (
    .clk            (view_clk[0]),
    .rst_n          (core_rst_n),
    .pix_valid      (op_valid[0]),
    .pix_inc        (op_inc[0][1]),
    .pix_address    ({op_label[0], op_bin[0][1][5:1]}),
    .pix_half       (op_bin[0][1][0]),
    .seq_valid      (bank_valid[0]),
    .seq_ready      (bank_port_ready[0][1]),
    .seq_op         (bank_op[0]),
    .seq_address    (bank_address[0]),
    .seq_data       (bank_data[0][1]),
    .seq_read_valid (bank_port_read_valid[0][1]),
    .seq_read_data  (bank_read_data[0][1]),
    .read_enable    (sram_read_enable[0][1]),
    .read_address   (sram_read_address[0][1]),
    .read_data      (sram_read_data[0][1]),
    .write_enable   (sram_write_enable[0][1]),
    .write_address  (sram_write_address[0][1]),
    .write_data     (sram_write_data[0][1])
  );

  tda_sram_bank u_front_bank_p0 (
    .clk           (view_clk[0]),
    .read_enable   (sram_read_enable[0][1]),
    .read_address  (sram_read_address[0][1]),
    .read_data     (sram_read_data[0][1]),
    .write_enable  (sram_write_enable[0][1]),
    .write_address (sram_write_address[0][1]),
    .write_data    (sram_write_data[0][1])
  );

  tda_bank_port u_front_port_p90 (
    .clk            (view_clk[0]),
    .rst_n          (core_rst_n),
    .pix_valid      (op_valid[0]),
    .pix_inc        (op_inc[0][2]),
    .pix_address    ({op_label[0], op_bin[0][2][5:1]}),
    .pix_half       (op_bin[0][2][0]),
    .seq_valid      (bank_valid[0]),
    .seq_ready      (bank_port_ready[0][2]),
    .seq_op         (bank_op[0]),
    .seq_address    (bank_address[0]),
    .seq_data       (bank_data[0][2]),
    .seq_read_valid (bank_port_read_valid[0][2]),
    .seq_read_data  (bank_read_data[0][2]),
    .read_enable    (sram_read_enable[0][2]),
    .read_address   (sram_read_address[0][2]),
    .read_data      (sram_read_data[0][2]),
    .write_enable   (sram_write_enable[0][2]),
    .write_address  (sram_write_address[0][2]),
    .write_data     (sram_write_data[0][2])
  );

  tda_sram_bank u_front_bank_p90 (
    .clk           (view_clk[0]),
    .read_enable   (sram_read_enable[0][2]),
    .read_address  (sram_read_address[0][2]),
    .read_data     (sram_read_data[0][2]),
    .write_enable  (sram_write_enable[0][2]),
    .write_address (sram_write_address[0][2]),
    .write_data    (sram_write_data[0][2])
  );

  // The three banks of a view share one slot schedule
  assign bank_ready[0]      = bank_port_ready[0][0];
  assign bank_read_valid[0] = bank_port_read_valid[0][0];

  tda_label_count u_front_count (
    .clk         (view_clk[0]),
    .rst_n       (core_rst_n),
    .inc_valid   (op_valid[0] & op_inc[0][0]),
    .inc_label   (op_label[0]),
    .merge_valid (count_merge_valid[0]),
    .merge_a     (count_merge_a[0]),
    .merge_b     (count_merge_b[0]),
    .clear_valid (count_clear_valid[0]),
    .clear_label (count_clear_label[0]),
    .clear_all   (count_clear_all[0]),
    .read_label  (count_read_label[0]),
    .read_count  (count_value[0])
  );

  tda_event_queue u_front_queue (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .evt_valid  (evt_valid[0]),
    .evt_close  (evt_close[0]),
    .evt_a      (evt_a[0]),
    .evt_b      (evt_b[0]),
    .evt_ready  (evt_ready[0]),
    .evt_busy   (busy[0]),
    .mode       (queue_mode[0]),
    .head_valid (head_valid[0]),
    .head_kind  (head_kind[0]),
    .head_a     (head_a[0]),
    .head_b     (head_b[0]),
    .pop        (pop[0]),
    .empty      (queue_empty[0]),
    .free_valid (free_valid[0]),
    .free_label (free_label[0]),
    .discarded  (status_events[0][1]),
    .taken_off  (status_events[0][5])
  );

  assign status_events[0][2] = small_close[0];
  assign status_events[0][3] = described[0];

  // ---------------------------------------------------------------------------
  // Rear view
  // ---------------------------------------------------------------------------

  tda_pixel_in u_rear_pixel_in (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .pix_valid      (rear_pix_valid),
    .pix_sol        (rear_pix_sol),
    .pix_gray       (rear_pix_gray),
    .pix_label      (rear_pix_label),
    .pix_same_left  (rear_pix_same_left),
    .pix_same_above (rear_pix_same_above),
    .pix_interior   (rear_pix_interior),
    .busy           (busy[1]),
    .run            (run[1]),
    .counting       (counting[1]),
    .out_valid      (pixel_valid[1]),
    .out_sol        (pixel_sol[1]),
    .out_column     (pixel_column[1]),
    .out_gray       (pixel_gray[1]),
    .out_label      (pixel_label[1]),
    .out_same_left  (pixel_same_left[1]),
    .out_same_above (pixel_same_above[1]),
    .out_interior   (pixel_interior[1]),
    .out_count      (pixel_count[1]),
    .busy_pixel     (status_events[1][0]),
    .line_error     (status_events[1][4])
  );

  tda_window u_rear_window (
    .clk                 (view_clk[1]),
    .rst_n               (core_rst_n),
    .in_valid            (pixel_valid[1]),
    .in_sol              (pixel_sol[1]),
    .in_column           (pixel_column[1]),
    .in_gray             (pixel_gray[1]),
    .in_label            (pixel_label[1]),
    .in_same_left        (pixel_same_left[1]),
    .in_same_above       (pixel_same_above[1]),
    .in_interior         (pixel_interior[1]),
    .in_count            (pixel_count[1]),
    .line0_read_enable   (line_read_enable[1][0]),
    .line0_read_address  (line_read_address[1][0]),
    .line0_read_data     (line_read_data[1][0]),
    .line0_write_enable  (line_write_enable[1][0]),
    .line0_write_address (line_write_address[1][0]),
    .line0_write_data    (line_write_data[1][0]),
    .line1_read_enable   (line_read_enable[1][1]),
    .line1_read_address  (line_read_address[1][1]),
    .line1_read_data     (line_read_data[1][1]),
    .line1_write_enable  (line_write_enable[1][1]),
    .line1_write_address (line_write_address[1][1]),
    .line1_write_data    (line_write_data[1][1]),
    .op_valid            (op_valid[1]),
    .op_label            (op_label[1]),
    .op_lbp_inc          (op_inc[1][0]),
    .op_lbp_bin          (op_bin[1][0]),
    .op_p0_inc           (op_inc[1][1]),
    .op_p0_bin           (op_bin[1][1]),
    .op_p90_inc          (op_inc[1][2]),
    .op_p90_bin          (op_bin[1][2])
  );

  tda_sram_line u_rear_line0 (
    .clk           (view_clk[1]),
    .read_enable   (line_read_enable[1][0]),
    .read_address  (line_read_address[1][0]),
    .read_data     (line_read_data[1][0]),
    .write_enable  (line_write_enable[1][0]),
    .write_address (line_write_address[1][0]),
    .write_data    (line_write_data[1][0])
  );

  tda_sram_line u_rear_line1 (
    .clk           (view_clk[1]),
    .read_enable   (line_read_enable[1][1]),
    .read_address  (line_read_address[1][1]),
    .read_data     (line_read_data[1][1]),
    .write_enable  (line_write_enable[1][1]),
    .write_address (line_write_address[1][1]),
    .write_data    (line_write_data[1][1])
  );

  tda_bank_port u_rear_port_lbp (
    .clk            (view_clk[1]),
    .rst_n          (core_rst_n),
    .pix_valid      (op_valid[1]),
    .pix_inc        (op_inc[1][0]),
    .pix_address    ({op_label[1], op_bin[1][0][5:1]}),
    .pix_half       (op_bin[1][0][0]),
    .seq_valid      (bank_valid[1]),
    .seq_ready      (bank_port_ready[1][0]),
    .seq_op         (bank_op[1]),
    .seq_address    (bank_address[1]),
    .seq_data       (bank_data[1][0]),
    .seq_read_valid (bank_port_read_valid[1][0]),
    .seq_read_data  (bank_read_data[1][0]),
    .read_enable    (sram_read_enable[1][0]),
    .read_address   (sram_read_address[1][0]),
    .read_data      (sram_read_data[1][0]),
    .write_enable   (sram_write_enable[1][0]),
    .write_address  (sram_write_address[1][0]),
    .write_data     (sram_write_data[1][0])
  );

  tda_sram_bank u_rear_bank_lbp (
    .clk           (view_clk[1]),
    .read_enable   (sram_read_enable[1][0]),
    .read_address  (sram_read_address[1][0]),
    .read_data     (sram_read_data[1][0]),
    .write_enable  (sram_write_enable[1][0]),
    .write_address (sram_write_address[1][0]),
    .write_data    (sram_write_data[1][0])
  );

  tda_bank_port u_rear_port_p0 (
    .clk            (view_clk[1]),
    .rst_n          (core_rst_n),
    .pix_valid      (op_valid[1]),
    .pix_inc        (op_inc[1][1]),
    .pix_address    ({op_label[1], op_bin[1][1][5:1]}),
    .pix_half       (op_bin[1][1][0]),
    .seq_valid      (bank_valid[1]),
    .seq_ready      (bank_port_ready[1][1]),
    .seq_op         (bank_op[1]),
    .seq_address    (bank_address[1]),
    .seq_data       (bank_data[1][1]),
    .seq_read_valid (bank_port_read_valid[1][1]),
    .seq_read_data  (bank_read_data[1][1]),
    .read_enable    (sram_read_enable[1][1]),
    .read_address   (sram_read_address[1][1]),
    .read_data      (sram_read_data[1][1]),
    .write_enable   (sram_write_enable[1][1]),
    .write_address  (sram_write_address[1][1]),
    .write_data     (sram_write_data[1][1])
  );

  tda_sram_bank u_rear_bank_p0 (
    .clk           (view_clk[1]),
    .read_enable   (sram_read_enable[1][1]),
    .read_address  (sram_read_address[1][1]),
    .read_data     (sram_read_data[1][1]),
    .write_enable  (sram_write_enable[1][1]),
    .write_address (sram_write_address[1][1]),
    .write_data    (sram_write_data[1][1])
  );

  tda_bank_port u_rear_port_p90 (
    .clk            (view_clk[1]),
    .rst_n          (core_rst_n),
    .pix_valid      (op_valid[1]),
    .pix_inc        (op_inc[1][2]),
    .pix_address    ({op_label[1], op_bin[1][2][5:1]}),
    .pix_half       (op_bin[1][2][0]),
    .seq_valid      (bank_valid[1]),
    .seq_ready      (bank_port_ready[1][2]),
    .seq_op         (bank_op[1]),
    .seq_address    (bank_address[1]),
    .seq_data       (bank_data[1][2]),
    .seq_read_valid (bank_port_read_valid[1][2]),
    .seq_read_data  (bank_read_data[1][2]),
    .read_enable    (sram_read_enable[1][2]),
    .read_address   (sram_read_address[1][2]),
    .read_data      (sram_read_data[1][2]),
    .write_enable   (sram_write_enable[1][2]),
    .write_address  (sram_write_address[1][2]),
    .write_data     (sram_write_data[1][2])
  );

  tda_sram_bank u_rear_bank_p90 (
    .clk           (view_clk[1]),
    .read_enable   (sram_read_enable[1][2]),
    .read_address  (sram_read_address[1][2]),
    .read_data     (sram_read_data[1][2]),
    .write_enable  (sram_write_enable[1][2]),
    .write_address (sram_write_address[1][2]),
    .write_data    (sram_write_data[1][2])
  );

  // The three banks of a view share one slot schedule
  assign bank_ready[1]      = bank_port_ready[1][0];
  assign bank_read_valid[1] = bank_port_read_valid[1][0];

  tda_label_count u_rear_count (
    .clk         (view_clk[1]),
    .rst_n       (core_rst_n),
    .inc_valid   (op_valid[1] & op_inc[1][0]),
    .inc_label   (op_label[1]),
    .merge_valid (count_merge_valid[1]),
    .merge_a     (count_merge_a[1]),
    .merge_b     (count_merge_b[1]),
    .clear_valid (count_clear_valid[1]),
    .clear_label (count_clear_label[1]),
    .clear_all   (count_clear_all[1]),
    .read_label  (count_read_label[1]),
    .read_count  (count_value[1])
  );

  tda_event_queue u_rear_queue (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .evt_valid  (evt_valid[1]),
    .evt_close  (evt_close[1]),
    .evt_a      (evt_a[1]),
    .evt_b      (evt_b[1]),
    .evt_ready  (evt_ready[1]),
    .evt_busy   (busy[1]),
    .mode       (queue_mode[1]),
    .head_valid (head_valid[1]),
    .head_kind  (head_kind[1]),
    .head_a     (head_a[1]),
    .head_b     (head_b[1]),
    .pop        (pop[1]),
    .empty      (queue_empty[1]),
    .free_valid (free_valid[1]),
    .free_label (free_label[1]),
    .discarded  (status_events[1][1]),
    .taken_off  (status_events[1][5])
  );

  assign status_events[1][2] = small_close[1];
  assign status_events[1][3] = described[1];

  // ---------------------------------------------------------------------------
  // Sequencer and descriptor path
  // ---------------------------------------------------------------------------

  logic [1:0]                 enable;
  logic [15:0]                min_count;
  logic [1:0][3:0]            close_label;
  logic [1:0][COUNT_BITS-1:0] close_count;
  logic [1:0]                 close_grant;
  logic                       word_valid;
  logic [2:0][31:0]           word_data;
  logic                       beat_valid;
  logic                       beat_last;
  logic [63:0]                beat_data;
  logic                       beat_ready;

  tda_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .enable            (enable),
    .min_count         (min_count),
    .run               (run),
    .counting          (counting),
    .queue_mode        (queue_mode),
    .gate_enable       (gate_enable),
    .head_valid        (head_valid),
    .head_kind         (head_kind),
    .head_a            (head_a),
    .head_b            (head_b),
    .queue_empty       (queue_empty),
    .pop               (pop),
    .free_valid        (free_valid),
    .free_label        (free_label),
    .bank_valid        (bank_valid),
    .bank_ready        (bank_ready),
    .bank_op           (bank_op),
    .bank_address      (bank_address),
    .bank_data         (bank_data),
    .bank_read_valid   (bank_read_valid),
    .bank_read_data    (bank_read_data),
    .count_merge_valid (count_merge_valid),
    .count_merge_a     (count_merge_a),
    .count_merge_b     (count_merge_b),
    .count_clear_valid (count_clear_valid),
    .count_clear_label (count_clear_label),
    .count_clear_all   (count_clear_all),
    .count_read_label  (count_read_label),
    .count_value       (count_value),
    .close_request     (close_request),
    .close_label       (close_label),
    .close_count       (close_count),
    .close_grant       (close_grant),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .small_close       (small_close)
  );

  tda_descriptor u_descriptor (
    .clk           (descriptor_clk),
    .rst_n         (core_rst_n),
    .close_request (close_request),
    .close_label   (close_label),
    .close_count   (close_count),
    .close_grant   (close_grant),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .beat_valid    (beat_valid),
    .beat_last     (beat_last),
    .beat_data     (beat_data),
    .beat_ready    (beat_ready),
    .active        (descriptor_active),
    .described     (described)
  );

  tda_desc_out u_desc_out (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .in_valid   (beat_valid),
    .in_last    (beat_last),
    .in_data    (beat_data),
    .in_ready   (beat_ready),
    .desc_valid (desc_valid),
    .desc_last  (desc_last),
    .desc_data  (desc_data),
    .desc_ready (desc_ready)
  );

  // ---------------------------------------------------------------------------
  // Ring and status
  // ---------------------------------------------------------------------------

  logic                               control_toggle;
  logic [17:0]                        control_word;
  logic                               control_ack;
  logic                               snapshot_toggle;
  logic                               snapshot_ack;
  logic [2*STATUS_COUNTERS-1:0][15:0] snapshot_data;

  tda_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_side_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .control_toggle  (control_toggle),
    .control_word    (control_word),
    .control_ack     (control_ack),
    .snapshot_toggle (snapshot_toggle),
    .snapshot_ack    (snapshot_ack),
    .snapshot_data   (snapshot_data)
  );

  tda_status u_status (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ring_rst_n      (ring_side_rst_n),
    .control_toggle  (control_toggle),
    .control_word    (control_word),
    .control_ack     (control_ack),
    .enable          (enable),
    .min_count       (min_count),
    .snapshot_toggle (snapshot_toggle),
    .snapshot_ack    (snapshot_ack),
    .snapshot_data   (snapshot_data),
    .events          (status_events)
  );

endmodule
