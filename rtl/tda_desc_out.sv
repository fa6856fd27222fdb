// -----------------------------------------------------------------------------
// tda_desc_out.sv: descriptor link skid buffer
// -----------------------------------------------------------------------------

module tda_desc_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_last,
  input  logic [63:0] in_data,
  output logic        in_ready,
  output logic        desc_valid,
  output logic        desc_last,
  output logic [63:0] desc_data,
  input  logic        desc_ready
);

  // The output register drives the pins. The skid entry takes the beat that
  // arrives while the output is held, so in_ready can be a register.
  logic        skid_valid;
  logic        skid_last;
  logic [63:0] skid_data;

  logic        take;
  logic        output_free;
  logic        skid_next;

  assign take        = in_valid && in_ready;
  assign output_free = !desc_valid || desc_ready;

  always_comb begin
    if (output_free) begin
      skid_next = skid_valid && take;
    end else begin
      skid_next = skid_valid || take;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      desc_last  <= 1'b0;
      desc_data  <= '0;
      skid_valid <= 1'b0;
      skid_last  <= 1'b0;
      skid_data  <= '0;
      in_ready   <= 1'b0;
    end else begin
      assert (!(in_valid && in_ready && skid_valid && !output_free))
        else $error("descriptor beat taken with both entries full");

      // Output entry
      if (output_free) begin
        if (skid_valid) begin
          desc_valid <= 1'b1;
          desc_last  <= skid_last;
          desc_data  <= skid_data;
        end else if (take) begin
          desc_valid <= 1'b1;
          desc_last  <= in_last;
          desc_data  <= in_data;
        end else begin
          desc_valid <= 1'b0;
        end
      end

      // Skid entry
      if (take && (skid_valid || !output_free)) begin
        skid_last <= in_last;
        skid_data <= in_data;
      end
      skid_valid <= skid_next;

      in_ready <= !skid_next;
    end
  end

endmodule
