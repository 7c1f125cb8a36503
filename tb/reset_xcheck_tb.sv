// ----------------------------------------------------------------------------
// reset_xcheck_tb.sv
// Four-state check of control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_xcheck_tb;
  import ve_pkg::*;

  localparam real CLK_PERIOD_NS  = 1.176;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int  RESET_CYCLES   = 16;
  localparam int  RING_RESET     = 6;
  localparam int  SETTLE_CYCLES  = 400;
  localparam int  WATCH_CYCLES   = 2000;

  logic                     clk = 1'b0;
  logic                     ring_clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     ring_rst_n = 1'b0;
  logic                     op_valid = 1'b0;
  logic                     op_ready;
  logic [95:0]              op_data = '0;
  logic                     smp_valid = 1'b0;
  logic                     smp_ready;
  logic [127:0]             smp_data = '0;
  logic                     res_valid;
  logic                     res_ready = 1'b0;
  logic [127:0]             res_data;
  logic [7:0]               ring_in = '0;
  logic [7:0]               ring_out;
  logic                     scan_en = 1'b0;
  logic                     test_mode = 1'b0;
  logic [VE_SCAN_PORTS-1:0] scan_in = '0;
  logic [VE_SCAN_PORTS-1:0] scan_out;

  int errors = 0;
  int checked = 0;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  vector_engine dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .op_valid   (op_valid),
    .op_ready   (op_ready),
    .op_data    (op_data),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_data   (smp_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Control outputs
  task automatic check_outputs(string phase);
    checked++;
    if ($isunknown(op_ready)) begin
      errors++;
      $display("XCHECK unknown op_ready %s at %0t", phase, $time);
    end
    if ($isunknown(smp_ready)) begin
      errors++;
      $display("XCHECK unknown smp_ready %s at %0t", phase, $time);
    end
    if ($isunknown(res_valid)) begin
      errors++;
      $display("XCHECK unknown res_valid %s at %0t", phase, $time);
    end
    if ($isunknown(ring_out)) begin
      errors++;
      $display("XCHECK unknown ring_out %s at %0t", phase, $time);
    end
  endtask

  // Ports closed during reset
  task automatic check_closed(string phase);
    if (op_ready !== 1'b0 || smp_ready !== 1'b0 || res_valid !== 1'b0) begin
      errors++;
      $display("XCHECK link open during %s at %0t: op_ready %b smp_ready %b res_valid %b",
               phase, $time, op_ready, smp_ready, res_valid);
    end
  endtask

  // Both resets are held for six ring clock cycles, above the four-cycle minimum of each pin.
  // A shorter ring reset leaves the core end of the ring handshake unknown at gate level.
  initial begin
    fork
      repeat (RESET_CYCLES) @(posedge clk);
      repeat (RING_RESET) @(posedge ring_clk);
    join
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    repeat (SETTLE_CYCLES) @(negedge clk);
    repeat (WATCH_CYCLES) begin
      @(negedge clk);
      check_outputs("after power-on reset");
    end
    if (op_ready !== 1'b1) begin
      errors++;
      $display("XCHECK op_ready did not rise after reset");
    end

    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    repeat (RESET_CYCLES) begin
      @(negedge clk);
      check_closed("core reset");
    end
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    repeat (WATCH_CYCLES / 4) begin
      @(negedge clk);
      check_outputs("after core reset");
    end

    if (errors == 0 && checked > 0) begin
      $display("XCHECK PASS (%0d samples)", checked);
    end
    else begin
      $display("XCHECK FAIL (%0d errors)", errors);
      $error("control outputs unknown or open after reset");
    end
    $finish;
  end

endmodule
