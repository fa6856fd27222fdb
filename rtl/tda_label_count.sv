// -----------------------------------------------------------------------------
// tda_label_count.sv: interior-pixel count of each label
// -----------------------------------------------------------------------------

module tda_label_count
  import tda_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Pixel increment
  input  logic                   inc_valid,
  input  logic [3:0]             inc_label,

  // Sequencer operations
  input  logic                   merge_valid,
  input  logic [3:0]             merge_a,
  input  logic [3:0]             merge_b,
  input  logic                   clear_valid,
  input  logic [3:0]             clear_label,
  input  logic                   clear_all,
  input  logic [3:0]             read_label,
  output logic [COUNT_BITS-1:0]  read_count
);

  localparam logic [COUNT_BITS-1:0] COUNT_MAX = '1;

  logic [LABELS-1:0][COUNT_BITS-1:0] count;

  // ---------------------------------------------------------------------------
  // Increment
  // ---------------------------------------------------------------------------

  logic [COUNT_BITS:0]   inc_sum;
  logic [COUNT_BITS-1:0] inc_count;

  assign inc_sum   = {1'b0, count[inc_label]} + 1'b1;
  assign inc_count = inc_sum[COUNT_BITS] ? COUNT_MAX : inc_sum[COUNT_BITS-1:0];

  // ---------------------------------------------------------------------------
  // Merge
  // ---------------------------------------------------------------------------

  // A pixel of A in the merge cycle enters through the carry
  logic                  merge_carry;
  logic [COUNT_BITS:0]   merge_sum;
  logic [COUNT_BITS-1:0] merge_count;

  assign merge_carry = inc_valid && inc_label == merge_a;
  assign merge_sum   = {1'b0, count[merge_a]} + {1'b0, count[merge_b]} + {{COUNT_BITS{1'b0}}, merge_carry};
  assign merge_count = merge_sum[COUNT_BITS] ? COUNT_MAX : merge_sum[COUNT_BITS-1:0];

  // ---------------------------------------------------------------------------
  // Count registers
  // ---------------------------------------------------------------------------

  // Clears win over the merge and the increment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int label = 0; label < LABELS; label++) begin
        if (clear_all) begin
          count[label] <= '0;
        end else if (clear_valid && clear_label == 4'(label)) begin
          count[label] <= '0;
        end else if (merge_valid && merge_b == 4'(label)) begin
          count[label] <= '0;
        end else if (merge_valid && merge_a == 4'(label)) begin
          count[label] <= merge_count;
        end else if (inc_valid && inc_label == 4'(label)) begin
          count[label] <= inc_count;
        end
      end

      // The sequencer never clears during a merge or merges a label into
      // itself, and a pixel of B is never counted while B is busy
      if (merge_valid) begin
        assert (!clear_valid && !clear_all)
          else $error("tda_label_count: merge and clear in one cycle");
        assert (merge_a != merge_b)
          else $error("tda_label_count: merge of a label into itself");
        assert (!(inc_valid && inc_label == merge_b))
          else $error("tda_label_count: pixel of a merged label during its merge");
      end
    end
  end

  assign read_count = count[read_label];

endmodule
