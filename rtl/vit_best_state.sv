// ----------------------------------------------------------------------------
// vit_best_state.sv
// Best final state search of a K=7 block
// ----------------------------------------------------------------------------

module vit_best_state
  import ve_pkg::*;
(
  input  logic          clk,
  input  logic          reset,

  // Last ACS command of a K=7 block
  input  logic          block_last,
  input  logic          block_entry,
  input  logic [767:0]  pm_out,

  // Result
  output logic          found_valid,
  output logic          found_entry,
  output logic [5:0]    found_state,

  output logic          active
);

  // ==========================================================================
  // Modulo order
  // ==========================================================================

  // The right metric wins only when it is strictly smaller, so ties keep the
  // lower state index.
  function automatic logic right_wins(input logic [PM_BITS-1:0] left, input logic [PM_BITS-1:0] right);
    logic [PM_BITS-1:0] difference;
    difference = right - left;
    return difference[PM_BITS-1];
  endfunction

  // ==========================================================================
  // Capture timing
  // ==========================================================================

  // The partitions show the final metrics exactly two cycles after the last
  // command, because the next block's first ACS overwrites them in the cycle
  // after that.
  logic last_delay;
  logic capture;
  logic entry_delay;
  logic capture_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_delay <= 1'b0;
      capture    <= 1'b0;
    end else begin
      last_delay <= block_last;
      capture    <= last_delay;
    end
  end

  always_ff @(posedge clk) begin
    entry_delay   <= block_entry;
    capture_entry <= entry_delay;
  end

  // ==========================================================================
  // Stage 1, 64 to 32
  // ==========================================================================

  logic [PM_BITS-1:0] first_metric [32];
  logic               first_index  [32];
  logic               first_valid;
  logic               first_entry;

  always_ff @(posedge clk) begin
    if (capture) begin
      for (int pair = 0; pair < 32; pair++) begin
        logic [PM_BITS-1:0] left;
        logic [PM_BITS-1:0] right;
        left  = pm_out[PM_BITS*(2*pair)   +: PM_BITS];
        right = pm_out[PM_BITS*(2*pair+1) +: PM_BITS];
        first_index[pair]  <= right_wins(left, right);
        first_metric[pair] <= right_wins(left, right) ? right : left;
      end
      first_entry <= capture_entry;
    end
  end

  // ==========================================================================
  // Stage 2, 32 to 8
  // ==========================================================================

  logic [PM_BITS-1:0] level2_metric [16];
  logic [1:0]         level2_index  [16];
  logic [PM_BITS-1:0] second_metric [8];
  logic [2:0]         second_index  [8];
  logic               second_valid;
  logic               second_entry;

  always_comb begin
    for (int item = 0; item < 16; item++) begin
      logic pick;
      pick                = right_wins(first_metric[2*item], first_metric[2*item+1]);
      level2_metric[item] = pick ? first_metric[2*item+1] : first_metric[2*item];
      level2_index[item]  = {pick, pick ? first_index[2*item+1] : first_index[2*item]};
    end
  end

  always_ff @(posedge clk) begin
    if (first_valid) begin
      for (int item = 0; item < 8; item++) begin
        logic pick;
        pick                 = right_wins(level2_metric[2*item], level2_metric[2*item+1]);
        second_metric[item] <= pick ? level2_metric[2*item+1] : level2_metric[2*item];
        second_index[item]  <= {pick, pick ? level2_index[2*item+1] : level2_index[2*item]};
      end
      second_entry <= first_entry;
    end
  end

  // ==========================================================================
  // Stage 3, 8 to 2
  // ==========================================================================

  logic [PM_BITS-1:0] level4_metric [4];
  logic [3:0]         level4_index  [4];
  logic [PM_BITS-1:0] third_metric  [2];
  logic [4:0]         third_index   [2];
  logic               third_valid;
  logic               third_entry;

  always_comb begin
    for (int item = 0; item < 4; item++) begin
      logic pick;
      pick                = right_wins(second_metric[2*item], second_metric[2*item+1]);
      level4_metric[item] = pick ? second_metric[2*item+1] : second_metric[2*item];
      level4_index[item]  = {pick, pick ? second_index[2*item+1] : second_index[2*item]};
    end
  end

  always_ff @(posedge clk) begin
    if (second_valid) begin
      for (int item = 0; item < 2; item++) begin
        logic pick;
        pick                = right_wins(level4_metric[2*item], level4_metric[2*item+1]);
        third_metric[item] <= pick ? level4_metric[2*item+1] : level4_metric[2*item];
        third_index[item]  <= {pick, pick ? level4_index[2*item+1] : level4_index[2*item]};
      end
      third_entry <= second_entry;
    end
  end

  // ==========================================================================
  // Stage 4, 2 to 1
  // ==========================================================================

  logic final_pick;

  assign final_pick = right_wins(third_metric[0], third_metric[1]);

  always_ff @(posedge clk) begin
    if (third_valid) begin
      found_state <= {final_pick, final_pick ? third_index[1] : third_index[0]};
      found_entry <= third_entry;
    end
  end

  // Stage valids
  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
      third_valid  <= 1'b0;
      found_valid  <= 1'b0;
    end else begin
      first_valid  <= capture;
      second_valid <= first_valid;
      third_valid  <= second_valid;
      found_valid  <= third_valid;
    end
  end

  assign active = last_delay || capture || first_valid || second_valid || third_valid || found_valid;

endmodule
