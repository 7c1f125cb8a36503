// ----------------------------------------------------------------------------
// lp_acs_unit.sv
// Add-compare-select with 12-bit modulo path metrics
// ----------------------------------------------------------------------------

module lp_acs_unit (
  input  logic [11:0] metric0,
  input  logic [11:0] metric1,
  input  logic [7:0]  branch0,
  input  logic [7:0]  branch1,
  output logic [11:0] metric_new,
  output logic        decision
);

  logic [11:0] candidate0;
  logic [11:0] candidate1;
  logic [11:0] branch_difference;

  // Only the sign of the difference is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] candidate_difference;
  /* verilator lint_on UNUSEDSIGNAL */

  assign candidate0 = metric0 + 12'(branch0);
  assign candidate1 = metric1 + 12'(branch1);

  // The compare is formed from the inputs, not from the two sums, so it runs
  // beside the candidate adders. The branch difference is ready long before
  // the metrics arrive from the exchange.
  assign branch_difference    = 12'(branch1) - 12'(branch0);
  assign candidate_difference = metric1 - metric0 + branch_difference;

  assign decision   = candidate_difference[11];
  assign metric_new = decision ? candidate1 : candidate0;

endmodule
