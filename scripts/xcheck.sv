// -----------------------------------------------------------------------------
// xcheck.sv: four-state reset testbench for the control outputs
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck;

  localparam real CLK_HALF_NS    = 6.25;
  localparam real RING_HALF_NS   = 25.0;
  localparam real RESET_START_NS = 1.0;
  localparam real RESET_NS       = 400.0;
  localparam int  CONTROLS       = 7;
  localparam int  SIGNALS        = CONTROLS + 8;

  // ---------------------------------------------------------------------------
  // Ports of the block
  // ---------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  logic        front_pix_valid = 1'b0;
  logic        front_pix_sol = 1'b0;
  logic [7:0]  front_pix_gray = '0;
  logic [3:0]  front_pix_label = '0;
  logic        front_pix_same_left = 1'b0;
  logic        front_pix_same_above = 1'b0;
  logic        front_pix_interior = 1'b0;
  logic        front_evt_valid = 1'b0;
  logic        front_evt_close = 1'b0;
  logic [3:0]  front_evt_a = '0;
  logic [3:0]  front_evt_b = '0;
  logic        front_evt_ready;
  logic [15:0] front_evt_busy;

  logic        rear_pix_valid = 1'b0;
  logic        rear_pix_sol = 1'b0;
  logic [7:0]  rear_pix_gray = '0;
  logic [3:0]  rear_pix_label = '0;
  logic        rear_pix_same_left = 1'b0;
  logic        rear_pix_same_above = 1'b0;
  logic        rear_pix_interior = 1'b0;
  logic        rear_evt_valid = 1'b0;
  logic        rear_evt_close = 1'b0;
  logic [3:0]  rear_evt_a = '0;
  logic [3:0]  rear_evt_b = '0;
  logic        rear_evt_ready;
  logic [15:0] rear_evt_busy;

  logic        desc_valid;
  logic        desc_last;
  logic [63:0] desc_data;
  logic        desc_ready = 1'b1;

  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  tda dut (.*);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  always #(CLK_HALF_NS) clk = ~clk;
  always #(RING_HALF_NS) ring_clk = ~ring_clk;

  // Both resets fall at 1 ns, ahead of the first clock edge, so that the
  // asynchronous resets see an edge. They are held for exactly the minimum
  // length and released together, between the clocks' rising edges.
  initial begin
    #(RESET_START_NS);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Watched outputs
  // ---------------------------------------------------------------------------

  // Control outputs first, then each scan output on its own
  function automatic bit unknown(int index);
    case (index)
      0: return $isunknown(front_evt_ready);
      1: return $isunknown(rear_evt_ready);
      2: return $isunknown(front_evt_busy);
      3: return $isunknown(rear_evt_busy);
      4: return $isunknown(desc_valid);
      5: return $isunknown(desc_last);
      6: return $isunknown(ring_out_valid);
      default: return $isunknown(scan_out[index - CONTROLS]);
    endcase
  endfunction

  function automatic string name(int index);
    case (index)
      0: return "front_evt_ready";
      1: return "rear_evt_ready";
      2: return "front_evt_busy";
      3: return "rear_evt_busy";
      4: return "desc_valid";
      5: return "desc_last";
      6: return "ring_out_valid";
      default: return $sformatf("scan_out[%0d]", index - CONTROLS);
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Sampling
  // ---------------------------------------------------------------------------

  // Cycle 0 is the first clk cycle after the release. Outputs are sampled at
  // each falling edge of clk, which also sees ring_out_valid four times in
  // every ring_clk cycle.
  int check_from;
  int cycles;
  int cycle;
  int first_unknown [SIGNALS];
  int last_unknown [SIGNALS];
  int unknown_count [SIGNALS];
  int ready_rise [2];

  initial begin
    if (!$value$plusargs("check_from=%d", check_from)) begin
      check_from = 4;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 1000;
    end
    for (int index = 0; index < SIGNALS; index++) begin
      first_unknown[index] = -1;
      last_unknown[index]  = -1000000;
      unknown_count[index] = 0;
    end
    ready_rise[0] = -1;
    ready_rise[1] = -1;

    // The 32 samples during the reset get the cycles -32 to -1
    cycle = -$rtoi(RESET_NS / (2.0 * CLK_HALF_NS));
    forever begin
      @(negedge clk);
      for (int index = 0; index < SIGNALS; index++) begin
        if (unknown(index)) begin
          last_unknown[index] = cycle;
          if (cycle >= check_from) begin
            if (unknown_count[index] == 0) begin
              first_unknown[index] = cycle;
            end
            unknown_count[index]++;
          end
        end
      end
      if (ready_rise[0] < 0 && front_evt_ready === 1'b1) begin
        ready_rise[0] = cycle;
      end
      if (ready_rise[1] < 0 && rear_evt_ready === 1'b1) begin
        ready_rise[1] = cycle;
      end
      if (cycle == cycles - 1) begin
        break;
      end
      cycle++;
    end

    // -------------------------------------------------------------------------
    // Report
    // -------------------------------------------------------------------------

    begin
      int failed;
      failed = 0;
      $display("XCHECK reset %0.0f ns, %0d cycles after release, checked from cycle %0d",
               RESET_NS, cycles, check_from);
      $display("XCHECK %16s %13s %13s %16s  %s", "output", "last unknown", "first late", "unknown samples",
               "result");
      for (int index = 0; index < SIGNALS; index++) begin
        string last;
        if (last_unknown[index] == -1000000) begin
          last = "never";
        end else begin
          last = $sformatf("%0d", last_unknown[index]);
        end
        if (unknown_count[index] > 0) begin
          failed++;
        end
        $display("XCHECK %16s %13s %13d %16d  %s", name(index), last, first_unknown[index],
                 unknown_count[index], unknown_count[index] == 0 ? "PASS" : "FAIL");
      end
      $display("XCHECK evt_ready rises at cycle %0d (front) and %0d (rear)", ready_rise[0], ready_rise[1]);
      if (failed == 0) begin
        $display("XCHECK PASS");
      end else begin
        $display("XCHECK FAIL %0d of %0d outputs unknown after cycle %0d", failed, SIGNALS, check_from);
      end
    end
    $finish;
  end

endmodule
