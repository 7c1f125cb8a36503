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
  localparam int  CORE_RESET_MIN = 4;
  localparam int  RING_RESET     = 6;
  localparam int  SETTLE_CYCLES  = 400;
  localparam int  WATCH_CYCLES   = 2000;
  localparam int  STATUS_FRAMES  = 24;

  localparam logic [31:0] ST_ILLEGAL = 32'h08;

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

  // Outputs watched while the ring and the operation link are driven
  string watch_phase = "";

  always @(negedge clk) begin
    if (watch_phase != "") begin
      check_outputs(watch_phase);
    end
  end

  // Registers of the change
`ifdef XCHECK_PROBES
  reset_xcheck_probes probes ();

  task automatic check_probes(string phase);
    string values = "";
    for (int i = 0; i < probes.COUNT; i++) begin
      values = {values, $sformatf(" %s=%b", probes.NAMES[i], probes.value[i])};
      if (probes.RESET[i] && $isunknown(probes.value[i])) begin
        errors++;
        $display("XCHECK unknown %s %s at %0t", probes.NAMES[i], phase, $time);
      end
    end
    $display("XCHECK probes %s:%s", phase, values);
  endtask
`else
  task automatic check_probes(string phase);
  endtask
`endif

  // STATUS read through the ring, the engine being node 0
  task automatic read_status(output logic [31:0] status);
    logic [7:0] frame [6];
    logic [7:0] returned [6];
    int         count;
    frame = '{8'h80, RR_STATUS, 8'h00, 8'h00, 8'h00, 8'h00};
    count = 0;
    fork
      begin
        foreach (frame[i]) begin
          @(negedge ring_clk);
          ring_in = frame[i];
        end
        @(negedge ring_clk);
        ring_in = 8'h00;
      end
      begin
        repeat (40) begin
          @(negedge ring_clk);
          if (count > 0 || ring_out[7] === 1'b1) begin
            returned[count] = ring_out;
            count++;
          end
          if (count == 6) begin
            break;
          end
        end
      end
    join
    status = 'x;
    if (count < 6) begin
      errors++;
      $display("XCHECK STATUS frame never came back at %0t", $time);
    end
    else if (returned[0] !== 8'hBF || returned[1] !== RR_STATUS) begin
      errors++;
      $display("XCHECK STATUS frame came back as %h %h at %0t", returned[0], returned[1], $time);
    end
    else begin
      status = {returned[5], returned[4], returned[3], returned[2]};
    end
  endtask

  // One DESPREAD continuation (clear low), which no restart precedes
  task automatic send_continuation();
    logic [95:0] word;
    bit          taken;
    int          waited;
    word = '0;
    word[OPF_OPCODE +: 6] = OP_DESPREAD;
    word[OPF_CLEAR]       = 1'b0;
    word[OPF_SF +: 2]     = 2'd1;
    @(negedge clk);
    op_valid = 1'b1;
    op_data  = word;
    taken    = 1'b0;
    waited   = 0;
    while (!taken && waited < 1000) begin
      taken = op_ready === 1'b1;
      @(negedge clk);
      waited++;
    end
    op_valid = 1'b0;
    op_data  = '0;
    if (!taken) begin
      errors++;
      $display("XCHECK continuation not accepted within %0d cycles", waited);
    end
  endtask

  // The continuation must set the sticky illegal_op bit
  task automatic check_rejected();
    logic [31:0] status;
    bit          risen;
    read_status(status);
    if ($isunknown(status) || (status & ST_ILLEGAL) != 0) begin
      errors++;
      $display("XCHECK STATUS before the continuation reads %b", status);
    end
    send_continuation();
    risen = 1'b0;
    for (int frame = 0; frame < STATUS_FRAMES && !risen; frame++) begin
      read_status(status);
      if ($isunknown(status)) begin
        errors++;
        $display("XCHECK unknown STATUS %b after the continuation", status);
        return;
      end
      risen = (status & ST_ILLEGAL) != 0;
    end
    if (risen) begin
      $display("XCHECK illegal_op set by the continuation (STATUS %h)", status);
    end
    else begin
      errors++;
      $display("XCHECK illegal_op did not rise after the continuation (STATUS %h after %0d reads)",
               status, STATUS_FRAMES);
    end
  endtask

  // Power-on with each pin at its own minimum and the core released first, as both are allowed.
  // op_ready stays low while the ring domain is still in reset.
  always @(negedge clk) begin
    if (rst_n && !ring_rst_n && op_ready !== 1'b0) begin
      errors++;
      $display("XCHECK op_ready %b while ring_rst_n is low after power-on at %0t", op_ready, $time);
    end
  end

  initial begin
    fork
      begin
        repeat (CORE_RESET_MIN) @(posedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET) @(posedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join

    repeat (SETTLE_CYCLES) @(negedge clk);
    check_probes("after power-on reset");
    repeat (WATCH_CYCLES) begin
      @(negedge clk);
      check_outputs("after power-on reset");
    end
    if (op_ready !== 1'b1) begin
      errors++;
      $display("XCHECK op_ready did not rise after reset");
    end

    if ($test$plusargs("continuation")) begin
      watch_phase = "around a continuation";
      check_rejected();
      watch_phase = "";
      check_probes("after the continuation");
    end

    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    repeat (RESET_CYCLES) begin
      @(negedge clk);
      check_closed("core reset");
    end
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    check_probes("after core reset");
    repeat (WATCH_CYCLES / 4) begin
      @(negedge clk);
      check_outputs("after core reset");
    end

    if (errors == 0 && checked > 0) begin
      $display("XCHECK PASS (%0d samples)", checked);
    end
    else begin
      $display("XCHECK FAIL (%0d errors)", errors);
      $error("four-state reset check failed");
    end
    $finish;
  end

endmodule
