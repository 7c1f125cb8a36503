// ----------------------------------------------------------------------------
// ring_power_on_tb.sv
// Power-on with a stale ring handshake, core released first
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module ring_power_on_tb;
  import ve_pkg::*;

  localparam real CLK_PERIOD_NS  = 1.176;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int  CORE_RESET_MIN = 4;
  localparam int  SETTLED_RESET  = 8;
  localparam int  READY_TIMEOUT  = 4000;
  localparam int  RESULT_TIMEOUT = 4000;
  localparam int  STATUS_FRAMES  = 4;
  localparam int  N              = CORRELATORS_PER_LANE;
  localparam int  CFG_BITS       = 18 + 18 + 11 * N + 2;
  localparam int  LOAD_BEATS     = 8;
  localparam int  STORE_BEATS    = 4 * N;

  localparam logic [31:0] STATUS_IDLE = 32'h30;

  // Shadows of the ring registers' reset values
  localparam logic [CFG_BITS-3:0] SHADOW_DEFAULTS = {{(11 * N){1'b0}}, 18'h3FFFF, 18'h00001};

  // Stale snapshot: start and shadows that no ring write gave
  localparam logic [CFG_BITS-1:0] STALE_SNAPSHOT = {1'b0, 1'b1, {N{11'h5A3}}, 18'h15555, 18'h2AAAA};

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
  logic                     res_ready = 1'b1;
  logic [127:0]             res_data;
  logic [7:0]               ring_in = '0;
  logic [7:0]               ring_out;
  logic                     scan_en = 1'b0;
  logic                     test_mode = 1'b0;
  logic [VE_SCAN_PORTS-1:0] scan_in = '0;
  logic [VE_SCAN_PORTS-1:0] scan_out;

  int errors = 0;
  int ring_reset_cycles = 6;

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

  string phase = "power-on";

  task automatic fail(string message);
    errors++;
    $display("POWER_ON error, %s: %s at %0t", phase, message, $time);
  endtask

  // ==========================================================================
  // Power-up state
  // ==========================================================================

  // The ring side holds a request with the start bit, the core side has not
  // acknowledged it, both ring reset synchronizers read "out of reset" and the
  // core reset synchronizer reads "in reset", so the core cannot take the
  // request before its reset.
  // Each value is forced at time 0 and released before the first clock edge,
  // so it stays until the design's own logic overwrites it.
  task automatic apply_stale_handshake();
    force dut.u_ring.cfg_req_q                  = 1'b1;
    force dut.u_ring.cfg_snapshot_q             = STALE_SNAPSHOT;
    force dut.u_ring.cfg_ack_q                  = 1'b0;
    force dut.u_ring.u_sync_cfg_req.meta_q      = 1'b1;
    force dut.u_ring.u_sync_cfg_req.sync_q      = 1'b1;
    force dut.u_ring.u_sync_ring_reset.meta_q   = 1'b0;
    force dut.u_ring.u_sync_ring_reset.sync_q   = 1'b0;
    force dut.u_ring_reset_sync.meta_q          = 1'b1;
    force dut.u_ring_reset_sync.sync_q          = 1'b1;
    force dut.u_core_reset_sync.meta_q          = 1'b0;
    force dut.u_core_reset_sync.sync_q          = 1'b0;
    #0.1;
    release dut.u_ring.cfg_req_q;
    release dut.u_ring.cfg_snapshot_q;
    release dut.u_ring.cfg_ack_q;
    release dut.u_ring.u_sync_cfg_req.meta_q;
    release dut.u_ring.u_sync_cfg_req.sync_q;
    release dut.u_ring.u_sync_ring_reset.meta_q;
    release dut.u_ring.u_sync_ring_reset.sync_q;
    release dut.u_ring_reset_sync.meta_q;
    release dut.u_ring_reset_sync.sync_q;
    release dut.u_core_reset_sync.meta_q;
    release dut.u_core_reset_sync.sync_q;
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================

  bit core_reset_seen = 1'b0;
  bit ready_seen = 1'b0;

  // No operation is taken and no test starts before the ring domain is out of
  // reset and the defaults are in the shadows. Before core_reset first rises,
  // the power-up state runs unreset and is not judged.
  always @(negedge clk) begin
    if (dut.core_reset === 1'b1) begin
      core_reset_seen = 1'b1;
    end
    if (rst_n && !ring_rst_n && op_ready !== 1'b0) begin
      fail($sformatf("op_ready %b while ring_rst_n is low", op_ready));
    end
    if (core_reset_seen && dut.core_reset === 1'b0 && dut.bist_start !== 1'b0) begin
      fail($sformatf("memory test start %b", dut.bist_start));
    end
    if (core_reset_seen && op_ready === 1'b1 && !ready_seen) begin
      ready_seen = 1'b1;
      if (dut.u_ring.shadow_q !== SHADOW_DEFAULTS) begin
        fail($sformatf("op_ready high with shadows %h", dut.u_ring.shadow_q));
      end
    end
  end

  // ==========================================================================
  // Links
  // ==========================================================================

  function automatic logic [127:0] sample_beat(int index);
    logic [127:0] beat;
    for (int word = 0; word < 4; word++) begin
      beat[32 * word +: 32] = 32'h1357_9BDF * (4 * index + word + 1) ^ 32'h0F1E_2D3C;
    end
    return beat;
  endfunction

  function automatic logic [95:0] operation(logic [5:0] opcode, int vd, int va, int length, bit clear);
    logic [95:0] word;
    word = '0;
    word[OPF_OPCODE +: 6] = opcode;
    word[OPF_VD +: 7]     = 7'(vd);
    word[OPF_VA +: 7]     = 7'(va);
    word[OPF_LEN +: 6]    = 6'(length - 1);
    word[OPF_SHIFT +: 6]  = 6'd0;
    word[OPF_CLEAR]       = clear;
    word[OPF_SF +: 2]     = 2'd0;
    return word;
  endfunction

  task automatic send(logic [95:0] word);
    int waited;
    @(negedge clk);
    op_valid = 1'b1;
    op_data  = word;
    waited   = 0;
    @(posedge clk);
    while (op_ready !== 1'b1 && waited < READY_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (op_ready !== 1'b1) begin
      fail($sformatf("operation %h not taken", word));
    end
    @(negedge clk);
    op_valid = 1'b0;
    op_data  = '0;
  endtask

  // Sample beats are offered from the core's release on
  int beats_sent = 0;

  always @(posedge clk) begin
    if (smp_valid && smp_ready === 1'b1) begin
      beats_sent <= beats_sent + 1;
    end
  end

  always @(negedge clk) begin
    smp_valid = rst_n && beats_sent < LOAD_BEATS;
    smp_data  = sample_beat(beats_sent);
  end

  logic [127:0] results [$];

  always @(posedge clk) begin
    if (res_valid === 1'b1 && res_ready) begin
      results.push_back(res_data);
    end
  end

  // LOAD, DESPREAD restart, CORRD and STORE of the correlations
  task automatic run_operations(output logic [127:0] store [$]);
    int waited;
    results = {};
    send(operation(OP_LOAD, 0, 0, 2, 1'b0));
    send(operation(OP_DESPREAD, 40, 0, 2, 1'b1));
    send(operation(OP_CORRD, 60, 0, 1, 1'b0));
    send(operation(OP_STORE, 0, 60, N, 1'b0));
    waited = 0;
    while (results.size() < STORE_BEATS && waited < RESULT_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (beats_sent != LOAD_BEATS) begin
      fail($sformatf("%0d of %0d sample beats taken", beats_sent, LOAD_BEATS));
    end
    if (results.size() != STORE_BEATS) begin
      fail($sformatf("%0d of %0d result beats", results.size(), STORE_BEATS));
    end
    store = results;
  endtask

  // ==========================================================================
  // Ring
  // ==========================================================================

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
    if (count < 6 || returned[0] !== 8'hBF || returned[1] !== RR_STATUS) begin
      fail("STATUS frame did not come back");
    end
    else begin
      status = {returned[5], returned[4], returned[3], returned[2]};
    end
  endtask

  // STATUS settles within a few frames of the last operation
  task automatic check_status();
    logic [31:0] status;
    for (int frame = 0; frame < STATUS_FRAMES; frame++) begin
      read_status(status);
      if (status === STATUS_IDLE) begin
        return;
      end
    end
    fail($sformatf("STATUS %h, expected %h", status, STATUS_IDLE));
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (op_ready !== 1'b1 && waited < READY_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (op_ready !== 1'b1) begin
      fail("op_ready did not rise");
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  logic [127:0] first_store [$];
  logic [127:0] settled_store [$];

  initial begin
    if ($value$plusargs("ring_reset_cycles=%d", ring_reset_cycles)) begin
      $display("POWER_ON ring_rst_n held for %0d ring_clk cycles", ring_reset_cycles);
    end
    apply_stale_handshake();

    // The core leaves reset at its minimum, the ring domain later
    fork
      begin
        repeat (CORE_RESET_MIN) @(posedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (ring_reset_cycles) @(posedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join

    wait_ready();
    run_operations(first_store);
    check_status();

    // Both pins again, from a settled handshake
    phase = "settled reset";
    @(negedge ring_clk);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    beats_sent = 0;
    ready_seen = 1'b0;
    repeat (SETTLED_RESET) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    rst_n      = 1'b1;
    wait_ready();
    run_operations(settled_store);
    check_status();

    if (first_store.size() == settled_store.size()) begin
      foreach (first_store[i]) begin
        if (first_store[i] !== settled_store[i]) begin
          fail($sformatf("result beat %0d after power-on %h, after the settled reset %h",
                         i, first_store[i], settled_store[i]));
        end
      end
    end

    if (errors == 0) begin
      $display("POWER_ON PASS (%0d result beats alike)", settled_store.size());
    end
    else begin
      $display("POWER_ON FAIL (%0d errors)", errors);
      $error("power-on check failed");
    end
    $finish;
  end

  // A wait that never ends fails the run
  initial begin
    #200000;
    $display("POWER_ON FAIL (time-out)");
    $error("power-on check timed out");
    $finish;
  end

endmodule
