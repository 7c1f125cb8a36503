// ----------------------------------------------------------------------------
// scan_dut.sv
// Top with its functional inputs held
// ----------------------------------------------------------------------------

module scan_dut
  import ve_pkg::*;
(
  input  logic                     clk,
  input  logic                     ring_clk,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [VE_SCAN_PORTS-1:0] scan_in,
  output logic [VE_SCAN_PORTS-1:0] scan_out
);

  vector_engine u_engine (
    .clk        (clk),
    .rst_n      (1'b1),
    .ring_clk   (ring_clk),
    .ring_rst_n (1'b1),
    .op_valid   (1'b0),
    .op_ready   (),
    .op_data    (96'd0),
    .smp_valid  (1'b0),
    .smp_ready  (),
    .smp_data   (128'd0),
    .res_valid  (),
    .res_ready  (1'b0),
    .res_data   (),
    .ring_in    (8'd0),
    .ring_out   (),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
