// -----------------------------------------------------------------------------
// scan_shift.sv: shift testbench for the eight scan chains
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift;

  localparam int CHAINS     = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int FLAT_BITS  = 64;
  localparam int MARGIN     = 64;

  // ---------------------------------------------------------------------------
  // Ports of the block
  // ---------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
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
  // Clocks
  // ---------------------------------------------------------------------------

  // Both clocks run at the shift period of 50 ns and rise together, but
  // ring_clk stops for two periods after every 32. A flop on the other clock
  // than its chain then drops or repeats a bit, which a pseudo-random bit
  // shows half of the time, so the many stops find it almost surely.
  localparam int RUN_PERIODS  = 32;
  localparam int STOP_PERIODS = 2;

  always #25 clk = ~clk;

  initial begin
    forever begin
      repeat (RUN_PERIODS) begin
        #25 ring_clk = 1'b1;
        #25 ring_clk = 1'b0;
      end
      #(STOP_PERIODS * 50);
    end
  end

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------

  int length [CHAINS];
  int longest;
  int pattern_bits;
  int shifts;

  bit sent [CHAINS][MAX_LENGTH * 3];

  // Every chain gets its own pseudo-random sequence after a run of zeros and
  // a run of ones, so a chain joined to its neighbour is seen as well
  function automatic bit [30:0] prbs_step(bit [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  task automatic build_patterns();
    bit [30:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 31'h1234_5678 ^ (31'(chain + 1) * 31'h0137_9bdf);
      for (int index = 0; index < shifts; index++) begin
        if (index < FLAT_BITS) begin
          sent[chain][index] = 1'b0;
        end else if (index < 2 * FLAT_BITS) begin
          sent[chain][index] = 1'b1;
        end else begin
          state = prbs_step(state);
          sent[chain][index] = state[30];
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------

  int compared   [CHAINS];
  int mismatches [CHAINS];
  int unknowns   [CHAINS];
  int first_bad  [CHAINS];

  function automatic bit on_ring(int chain);
    return chain == CHAINS - 1;
  endfunction

  // Shift n is captured at the rising edge that follows the n-th falling
  // edge of the chain's clock, so the bit sent there leaves scan_out exactly
  // length shifts later
  task automatic shift_chains(bit ring);
    for (int shift = 0; shift < shifts; shift++) begin
      if (ring) begin
        @(negedge ring_clk);
      end else begin
        @(negedge clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_ring(chain) != ring) begin
          continue;
        end
        if (shift >= length[chain]) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end
          if (scan_out[chain] !== sent[chain][shift - length[chain]]) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) begin
              first_bad[chain] = shift - length[chain];
            end
          end
        end
        scan_in[chain] = sent[chain][shift];
      end
    end
  endtask

  initial begin
    bit ready;
    ready = 1'b1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN SHIFT ERROR no length for chain %0d", chain);
        ready = 1'b0;
      end else if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN SHIFT ERROR chain %0d length %0d out of range", chain, length[chain]);
        ready = 1'b0;
      end else if (length[chain] > longest) begin
        longest = length[chain];
      end
      compared[chain]   = 0;
      mismatches[chain] = 0;
      unknowns[chain]   = 0;
      first_bad[chain]  = -1;
    end
    if (!ready) begin
      $display("SCAN SHIFT FAIL");
      $finish;
    end

    pattern_bits = 2 * FLAT_BITS + longest + MARGIN;
    shifts       = pattern_bits + longest;
    build_patterns();
    $display("SCAN SHIFT pattern %0d bits, %0d shifts, ring_clk stopped for %0d periods after every %0d",
             pattern_bits, shifts, STOP_PERIODS, RUN_PERIODS);

    fork
      shift_chains(1'b0);
      shift_chains(1'b1);
    join

    // -------------------------------------------------------------------------
    // Report
    // -------------------------------------------------------------------------

    begin
      int failed;
      failed = 0;
      $display("SCAN SHIFT %5s %8s %6s %8s %10s %8s %9s  %s",
               "chain", "clock", "length", "compared", "mismatches", "unknown", "first bad", "result");
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit good;
        good = mismatches[chain] == 0 && compared[chain] >= pattern_bits;
        if (!good) begin
          failed++;
        end
        $display("SCAN SHIFT %5d %8s %6d %8d %10d %8d %9d  %s",
                 chain, on_ring(chain) ? "ring_clk" : "clk", length[chain], compared[chain],
                 mismatches[chain], unknowns[chain], first_bad[chain], good ? "PASS" : "FAIL");
      end
      if (failed == 0) begin
        $display("SCAN SHIFT PASS");
      end else begin
        $display("SCAN SHIFT FAIL %0d of %0d chains", failed, CHAINS);
      end
    end
    $finish;
  end

endmodule
