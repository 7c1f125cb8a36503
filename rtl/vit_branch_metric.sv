// ----------------------------------------------------------------------------
// vit_branch_metric.sv
// Branch metrics of the eight encoder output patterns
// ----------------------------------------------------------------------------

module vit_branch_metric (
  input  logic        clk,
  input  logic        reset,

  // Soft values of a step
  input  logic        soft_load,
  input  logic        soft_rate13,
  input  logic [5:0]  soft0,
  input  logic [5:0]  soft1,
  input  logic [5:0]  soft2,

  // Metric register
  input  logic        metric_load,
  output logic [63:0] bm_data
);

  // ==========================================================================
  // Costs of an expected one
  // ==========================================================================

  // The cost of a one is the soft value plus 32, and the cost of a zero is
  // its six-bit complement, 31 minus the value.
  logic [5:0] cost_one [3];
  logic       use_third;

  always_ff @(posedge clk) begin
    if (soft_load) begin
      cost_one[0] <= {~soft0[5], soft0[4:0]};
      cost_one[1] <= {~soft1[5], soft1[4:0]};
      cost_one[2] <= {~soft2[5], soft2[4:0]};
      use_third   <= soft_rate13;
    end
  end

  // ==========================================================================
  // Metric per pattern {g2, g1, g0}
  // ==========================================================================

  logic [7:0] metric [8];

  always_comb begin
    for (int pattern = 0; pattern < 8; pattern++) begin
      logic [5:0] term0;
      logic [5:0] term1;
      logic [5:0] term2;
      term0 = pattern[0] ? cost_one[0] : ~cost_one[0];
      term1 = pattern[1] ? cost_one[1] : ~cost_one[1];
      term2 = pattern[2] ? cost_one[2] : ~cost_one[2];
      if (!use_third) begin
        term2 = 6'd0;
      end
      metric[pattern] = {2'b00, term0} + {2'b00, term1} + {2'b00, term2};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bm_data <= '0;
    end else if (metric_load) begin
      for (int pattern = 0; pattern < 8; pattern++) begin
        bm_data[8*pattern +: 8] <= metric[pattern];
      end
    end
  end

endmodule
