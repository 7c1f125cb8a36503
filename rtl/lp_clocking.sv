// ----------------------------------------------------------------------------
// lp_clocking.sv
// Partition root clock gate and reset hold-open
// ----------------------------------------------------------------------------

module lp_clocking (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic clk_en,
  output logic root_clk,
  output logic reset_open
);

  // Every gate of the partition stays open during reset and for two cycles
  // after it, so the synchronous resets behind the gates always see clock
  // edges. These two flops run on the ungated clock for that reason.
  logic reset_delay1;
  logic reset_delay2;

  always_ff @(posedge clk) begin
    reset_delay1 <= reset;
    reset_delay2 <= reset_delay1;
  end

  assign reset_open = reset | reset_delay1 | reset_delay2;

  clock_gate u_root_gate (
    .clk     (clk),
    .en      (clk_en | reset_open),
    .test_en (scan_en),
    .gclk    (root_clk)
  );

endmodule
