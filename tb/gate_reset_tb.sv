// ----------------------------------------------------------------------------
// gate_reset_tb.sv
// Core reset behind the top's unit clock gates
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module gate_reset_tb;
  import ve_pkg::*;

  localparam real CLK_PERIOD_NS   = 1.176;
  localparam real RING_PERIOD_NS  = 10.0;
  localparam int  POWER_ON_CYCLES = 16;
  localparam int  RING_RESET      = 6;
  localparam int  CORE_RESET      = 4;
  localparam int  RELEASE_CYCLE   = 2;
  localparam int  READY_TIMEOUT   = 1000;
  localparam int  BLOCK_TIMEOUT   = 5000;
  localparam int  QUIET_CYCLES    = 200;
  localparam real RUN_LIMIT_NS    = 100000.0;

  // Soft values of strong zeros, which decode to zeros
  localparam logic [127:0] STRONG_ZEROS = {16{8'h1F}};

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
  int checks = 0;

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

  // ==========================================================================
  // Checks
  // ==========================================================================

  string phase = "";

  task automatic fail(string message);
    errors++;
    $display("gate reset error, %s: %s at %0t", phase, message, $time);
  endtask

  `define EXPECT(path, value) \
    checks++; \
    if ((path) !== (value)) begin \
      fail($sformatf("%s is %0h, reset value %0h", `"path`", path, value)); \
    end

  // Every register of the Viterbi control that has a reset
  task automatic check_decoder();
    `EXPECT(dut.u_vit.queue_head, 1'b0)
    `EXPECT(dut.u_vit.queue_count, 2'd0)
    `EXPECT(dut.u_vit.queue_fed, 2'd0)
    `EXPECT(dut.u_vit.intake_left, 8'd0)
    `EXPECT(dut.u_vit.u_soft_buffer.slot_full, 3'b000)
    `EXPECT(dut.u_vit.u_soft_buffer.write_slot, 2'd0)
    `EXPECT(dut.u_vit.u_soft_buffer.read_slot, 2'd0)
    `EXPECT(dut.u_vit.u_soft_buffer.read_byte, 4'd0)
    `EXPECT(dut.u_vit.u_branch_metric.bm_data, 64'd0)
    `EXPECT(dut.u_vit.u_trellis_ctrl.block_active, 1'b0)
    `EXPECT(dut.u_vit.u_trellis_ctrl.block_k9, 1'b0)
    `EXPECT(dut.u_vit.u_trellis_ctrl.block_rate13, 1'b0)
    `EXPECT(dut.u_vit.u_trellis_ctrl.block_last_step, 10'd0)
    `EXPECT(dut.u_vit.u_trellis_ctrl.block_entry, 1'b0)
    `EXPECT(dut.u_vit.u_trellis_ctrl.step, 10'd0)
    `EXPECT(dut.u_vit.u_trellis_ctrl.quarter, 2'd0)
    `EXPECT(dut.u_vit.u_trellis_ctrl.store_address, 9'd0)
    `EXPECT(dut.u_vit.u_trellis_ctrl.store_used, 10'd0)
    `EXPECT(dut.u_vit.u_trellis_ctrl.stage_valid, 1'b0)
    `EXPECT(dut.u_vit.u_trellis_ctrl.acs_en, 1'b0)
    `EXPECT(dut.u_vit.u_trellis_ctrl.acs_init, 1'b0)
    `EXPECT(dut.u_vit.u_trellis_ctrl.acs_k9, 1'b0)
    `EXPECT(dut.u_vit.u_trellis_ctrl.acs_rate13, 1'b0)
    `EXPECT(dut.u_vit.u_trellis_ctrl.acs_slot, 2'd0)
    `EXPECT(dut.u_vit.u_trellis_ctrl.sv_wr_en, 1'b0)
    `EXPECT(dut.u_vit.u_trellis_ctrl.sv_wr_addr, 9'd0)
    `EXPECT(dut.u_vit.u_trellis_ctrl.command_last, 1'b0)
    `EXPECT(dut.u_vit.u_trellis_ctrl.command_entry, 1'b0)
    `EXPECT(dut.u_vit.u_best_state.last_delay, 1'b0)
    `EXPECT(dut.u_vit.u_best_state.capture, 1'b0)
    `EXPECT(dut.u_vit.u_best_state.first_valid, 1'b0)
    `EXPECT(dut.u_vit.u_best_state.second_valid, 1'b0)
    `EXPECT(dut.u_vit.u_best_state.third_valid, 1'b0)
    `EXPECT(dut.u_vit.u_best_state.found_valid, 1'b0)
    `EXPECT(dut.u_vit.u_traceback.landed_write, 1'b0)
    `EXPECT(dut.u_vit.u_traceback.landed_steps, 10'd0)
    `EXPECT(dut.u_vit.u_traceback.entry_valid, 2'b00)
    `EXPECT(dut.u_vit.u_traceback.entry_done, 2'b00)
    `EXPECT(dut.u_vit.u_traceback.write_pointer, 1'b0)
    `EXPECT(dut.u_vit.u_traceback.read_pointer, 1'b0)
    `EXPECT(dut.u_vit.u_traceback.mode_k9, 1'b0)
    `EXPECT(dut.u_vit.u_traceback.window, 3'd0)
    `EXPECT(dut.u_vit.u_traceback.job_state, dut.u_vit.u_traceback.JOB_IDLE)
    `EXPECT(dut.u_vit.u_traceback.sv_rd_en, 1'b0)
    `EXPECT(dut.u_vit.u_traceback.sv_addr, 9'd0)
    `EXPECT(dut.u_vit.u_traceback.return_valid, 3'b000)
    `EXPECT(dut.u_vit.u_traceback.word_valid, 1'b0)
    `EXPECT(dut.u_vit.u_bit_buffer.block_open, 1'b0)
    `EXPECT(dut.u_vit.u_bit_buffer.beat, 4'd0)
    `EXPECT(dut.u_vit.u_bit_buffer.beats_ready, 4'd0)
    `EXPECT(dut.u_vit.u_bit_buffer.all_ready, 1'b0)
    `EXPECT(dut.u_vit.u_bit_buffer.res_valid, 1'b0)
    `EXPECT(dut.u_vit.u_bit_buffer.res_last, 1'b0)
    `EXPECT(dut.vit_busy, 1'b0)
  endtask

  // Every register of the result buffer that has a reset
  task automatic check_result_buffer();
    `EXPECT(dut.u_res_buffer.write_ptr_q, 2'd0)
    `EXPECT(dut.u_res_buffer.read_ptr_q, 2'd0)
    `EXPECT(dut.u_res_buffer.stored_q, 3'd0)
    `EXPECT(dut.u_res_buffer.g_output_reg.head_valid_q, 1'b0)
    `EXPECT(dut.res_count, 3'd0)
  endtask

  // The permute network's valid pipeline
  task automatic check_permute();
    `EXPECT(dut.u_perm.valid_q, 4'b0000)
    `EXPECT(dut.perm_out_valid, 1'b0)
  endtask

  // ==========================================================================
  // Start states
  // ==========================================================================

  // Busy: the state that the gate enables see. The queue is full, so blk_ready
  // stays low until a reset edge reaches the queue.
  task automatic force_decoder_busy();
    force dut.u_vit.queue_count = 2'd2;
    force dut.u_vit.intake_left = 8'd7;
    force dut.u_vit.u_trellis_ctrl.block_active = 1'b1;
    force dut.u_vit.u_trellis_ctrl.stage_valid = 1'b1;
    force dut.u_vit.u_trellis_ctrl.acs_en = 1'b1;
    force dut.u_vit.u_best_state.last_delay = 1'b1;
    force dut.u_vit.u_best_state.capture = 1'b1;
    force dut.u_vit.u_best_state.first_valid = 1'b1;
    force dut.u_vit.u_best_state.second_valid = 1'b1;
    force dut.u_vit.u_best_state.third_valid = 1'b1;
    force dut.u_vit.u_best_state.found_valid = 1'b1;
    force dut.u_vit.u_traceback.landed_write = 1'b1;
    force dut.u_vit.u_traceback.entry_valid = 2'b11;
    force dut.u_vit.u_traceback.job_state = dut.u_vit.u_traceback.JOB_DRAIN;
    force dut.u_vit.u_bit_buffer.block_open = 1'b1;
    force dut.u_vit.u_bit_buffer.res_valid = 1'b1;
  endtask

  // Hidden: state that vit_busy does not show, so only the core reset term of
  // u_vit_gate lets a reset edge reach it
  task automatic force_decoder_hidden();
    force dut.u_vit.queue_head = 1'b1;
    force dut.u_vit.queue_fed = 2'd1;
    force dut.u_vit.u_soft_buffer.slot_full = 3'b111;
    force dut.u_vit.u_soft_buffer.write_slot = 2'd1;
    force dut.u_vit.u_soft_buffer.read_slot = 2'd2;
    force dut.u_vit.u_soft_buffer.read_byte = 4'd6;
    force dut.u_vit.u_branch_metric.bm_data = 64'h5A5A_5A5A_5A5A_5A5A;
    force dut.u_vit.u_trellis_ctrl.block_k9 = 1'b1;
    force dut.u_vit.u_trellis_ctrl.block_rate13 = 1'b1;
    force dut.u_vit.u_trellis_ctrl.block_last_step = 10'd300;
    force dut.u_vit.u_trellis_ctrl.block_entry = 1'b1;
    force dut.u_vit.u_trellis_ctrl.step = 10'd17;
    force dut.u_vit.u_trellis_ctrl.quarter = 2'd3;
    force dut.u_vit.u_trellis_ctrl.store_address = 9'd100;
    force dut.u_vit.u_trellis_ctrl.store_used = 10'd500;
    force dut.u_vit.u_trellis_ctrl.acs_init = 1'b1;
    force dut.u_vit.u_trellis_ctrl.acs_k9 = 1'b1;
    force dut.u_vit.u_trellis_ctrl.acs_rate13 = 1'b1;
    force dut.u_vit.u_trellis_ctrl.acs_slot = 2'd2;
    force dut.u_vit.u_trellis_ctrl.sv_wr_en = 1'b1;
    force dut.u_vit.u_trellis_ctrl.sv_wr_addr = 9'd257;
    force dut.u_vit.u_trellis_ctrl.command_last = 1'b1;
    force dut.u_vit.u_trellis_ctrl.command_entry = 1'b1;
    force dut.u_vit.u_traceback.landed_steps = 10'd40;
    force dut.u_vit.u_traceback.entry_done = 2'b11;
    force dut.u_vit.u_traceback.write_pointer = 1'b1;
    force dut.u_vit.u_traceback.mode_k9 = 1'b1;
    force dut.u_vit.u_traceback.window = 3'd5;
    force dut.u_vit.u_traceback.sv_addr = 9'd33;
    force dut.u_vit.u_traceback.return_valid = 3'b101;
    force dut.u_vit.u_traceback.word_valid = 1'b1;
    force dut.u_vit.u_bit_buffer.beat = 4'd9;
    force dut.u_vit.u_bit_buffer.beats_ready = 4'd3;
    force dut.u_vit.u_bit_buffer.all_ready = 1'b1;
    force dut.u_vit.u_bit_buffer.res_last = 1'b1;
  endtask

  task automatic release_decoder();
    release dut.u_vit.queue_head;
    release dut.u_vit.queue_count;
    release dut.u_vit.queue_fed;
    release dut.u_vit.intake_left;
    release dut.u_vit.u_soft_buffer.slot_full;
    release dut.u_vit.u_soft_buffer.write_slot;
    release dut.u_vit.u_soft_buffer.read_slot;
    release dut.u_vit.u_soft_buffer.read_byte;
    release dut.u_vit.u_branch_metric.bm_data;
    release dut.u_vit.u_trellis_ctrl.block_active;
    release dut.u_vit.u_trellis_ctrl.block_k9;
    release dut.u_vit.u_trellis_ctrl.block_rate13;
    release dut.u_vit.u_trellis_ctrl.block_last_step;
    release dut.u_vit.u_trellis_ctrl.block_entry;
    release dut.u_vit.u_trellis_ctrl.step;
    release dut.u_vit.u_trellis_ctrl.quarter;
    release dut.u_vit.u_trellis_ctrl.store_address;
    release dut.u_vit.u_trellis_ctrl.store_used;
    release dut.u_vit.u_trellis_ctrl.stage_valid;
    release dut.u_vit.u_trellis_ctrl.acs_en;
    release dut.u_vit.u_trellis_ctrl.acs_init;
    release dut.u_vit.u_trellis_ctrl.acs_k9;
    release dut.u_vit.u_trellis_ctrl.acs_rate13;
    release dut.u_vit.u_trellis_ctrl.acs_slot;
    release dut.u_vit.u_trellis_ctrl.sv_wr_en;
    release dut.u_vit.u_trellis_ctrl.sv_wr_addr;
    release dut.u_vit.u_trellis_ctrl.command_last;
    release dut.u_vit.u_trellis_ctrl.command_entry;
    release dut.u_vit.u_best_state.last_delay;
    release dut.u_vit.u_best_state.capture;
    release dut.u_vit.u_best_state.first_valid;
    release dut.u_vit.u_best_state.second_valid;
    release dut.u_vit.u_best_state.third_valid;
    release dut.u_vit.u_best_state.found_valid;
    release dut.u_vit.u_traceback.landed_write;
    release dut.u_vit.u_traceback.landed_steps;
    release dut.u_vit.u_traceback.entry_valid;
    release dut.u_vit.u_traceback.entry_done;
    release dut.u_vit.u_traceback.write_pointer;
    release dut.u_vit.u_traceback.read_pointer;
    release dut.u_vit.u_traceback.mode_k9;
    release dut.u_vit.u_traceback.window;
    release dut.u_vit.u_traceback.job_state;
    release dut.u_vit.u_traceback.sv_rd_en;
    release dut.u_vit.u_traceback.sv_addr;
    release dut.u_vit.u_traceback.return_valid;
    release dut.u_vit.u_traceback.word_valid;
    release dut.u_vit.u_bit_buffer.block_open;
    release dut.u_vit.u_bit_buffer.beat;
    release dut.u_vit.u_bit_buffer.beats_ready;
    release dut.u_vit.u_bit_buffer.all_ready;
    release dut.u_vit.u_bit_buffer.res_valid;
    release dut.u_vit.u_bit_buffer.res_last;
  endtask

  // Busy: three beats held, which the enable sees as res_count
  task automatic force_result_busy();
    force dut.u_res_buffer.stored_q = 3'd2;
    force dut.u_res_buffer.g_output_reg.head_valid_q = 1'b1;
    force dut.u_res_buffer.write_ptr_q = 2'd3;
    force dut.u_res_buffer.read_ptr_q = 2'd1;
  endtask

  // Hidden: pointers apart with nothing stored, so res_count reads 0
  task automatic force_result_pointers();
    force dut.u_res_buffer.stored_q = 3'd0;
    force dut.u_res_buffer.g_output_reg.head_valid_q = 1'b0;
    force dut.u_res_buffer.write_ptr_q = 2'd2;
    force dut.u_res_buffer.read_ptr_q = 2'd1;
  endtask

  // Hidden: a level of 7 and a head beat wrap res_count to 0, while res_valid
  // shows the stale head beat
  task automatic force_result_wrapped();
    force dut.u_res_buffer.stored_q = 3'd7;
    force dut.u_res_buffer.g_output_reg.head_valid_q = 1'b1;
    force dut.u_res_buffer.write_ptr_q = 2'd0;
    force dut.u_res_buffer.read_ptr_q = 2'd0;
  endtask

  task automatic release_result_buffer();
    release dut.u_res_buffer.stored_q;
    release dut.u_res_buffer.g_output_reg.head_valid_q;
    release dut.u_res_buffer.write_ptr_q;
    release dut.u_res_buffer.read_ptr_q;
  endtask

  // Hidden: the enable of u_perm_gate follows the sequencer's permute counters,
  // not the network's own valid bits. The last stage is left empty, because its
  // unknown tag would otherwise address a register write.
  task automatic force_permute();
    force dut.u_perm.valid_q = 4'b0110;
  endtask

  task automatic release_permute();
    release dut.u_perm.valid_q;
  endtask

  task automatic apply_start(string start);
    case (start)
      "busy": begin
        force_decoder_busy();
        force_decoder_hidden();
        force_result_busy();
        force_permute();
      end
      "hidden": begin
        force_decoder_hidden();
        force_result_pointers();
        force_permute();
      end
      "wrapped": begin
        force_result_wrapped();
      end
      default: fail($sformatf("no start state %s", start));
    endcase
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  int soft_taken = 0;
  int results_taken = 0;
  int results_wrong = 0;

  always @(posedge clk) begin
    if (smp_valid && smp_ready === 1'b1) begin
      soft_taken++;
    end
    if (res_valid === 1'b1 && res_ready) begin
      results_taken++;
      if (res_data !== '0) begin
        results_wrong++;
      end
    end
  end

  // K=7 rate 1/2 block
  function automatic logic [95:0] viterbi_op(int length);
    logic [95:0] word;
    word = '0;
    word[OPF_OPCODE +: 6] = OP_VITERBI;
    word[OPF_K9]          = 1'b0;
    word[OPF_RATE13]      = 1'b0;
    word[OPF_VLEN +: 11]  = 11'(length);
    return word;
  endfunction

  // The operation waits on the link from the end of the reset and must be
  // taken in the first cycle that op_ready is high
  task automatic send_first_op(int length);
    int waited;
    op_valid = 1'b1;
    op_data  = viterbi_op(length);
    waited   = 0;
    while (op_ready !== 1'b1 && waited < READY_TIMEOUT) begin
      @(negedge clk);
      if ($isunknown(op_ready)) begin
        fail("op_ready unknown after reset");
      end
      waited++;
    end
    if (op_ready !== 1'b1) begin
      fail($sformatf("op_ready still low %0d cycles after reset", waited));
    end
    else begin
      $display("GATE_RESET %s: operation taken %0d cycles after reset", phase, waited + 1);
    end
    @(negedge clk);
    op_valid = 1'b0;
    op_data  = '0;
  endtask

  // Soft beats, then the block's result beats
  task automatic run_block(int length);
    int soft_beats;
    int result_beats;
    int soft_start;
    int result_start;
    int waited;
    soft_beats   = ((length + 2 * TB_WINDOW_K7) * 2 + 15) / 16;
    result_beats = (length + 127) / 128;
    soft_start   = soft_taken;
    result_start = results_taken;
    smp_data     = STRONG_ZEROS;
    smp_valid    = 1'b1;
    res_ready    = 1'b1;
    waited       = 0;
    while (soft_taken - soft_start < soft_beats && waited < BLOCK_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    smp_valid = 1'b0;
    smp_data  = '0;
    while (results_taken - result_start < result_beats && waited < BLOCK_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    repeat (QUIET_CYCLES) @(negedge clk);
    res_ready = 1'b0;
    if (soft_taken - soft_start != soft_beats) begin
      fail($sformatf("%0d of %0d soft beats taken", soft_taken - soft_start, soft_beats));
    end
    if (results_taken - result_start != result_beats) begin
      fail($sformatf("%0d result beats, expected %0d", results_taken - result_start, result_beats));
    end
    if (results_wrong != 0) begin
      fail($sformatf("%0d result beats not zero", results_wrong));
      results_wrong = 0;
    end
    if (dut.vit_busy !== 1'b0 || dut.res_count !== 3'd0) begin
      fail($sformatf("not idle after the block: vit_busy %b res_count %0d", dut.vit_busy, dut.res_count));
    end
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  // Forces are released while core_reset is asserted, then the units are checked in
  // the first cycle after it and the first operation runs through the decoder and
  // the result buffer. Each scenario takes a new block length, so that a queue entry
  // left from the block before cannot pass for the new one.
  task automatic run_scenario(string name, string start, bit power_on, int length);
    int errors_before;
    int waited;
    phase         = name;
    errors_before = errors;

    if (power_on) begin
      apply_start(start);
      fork
        repeat (POWER_ON_CYCLES) @(posedge clk);
        repeat (RING_RESET) @(posedge ring_clk);
        begin
          wait (dut.core_reset === 1'b1);
          repeat (RELEASE_CYCLE) @(posedge clk);
          @(negedge clk);
          release_decoder();
          release_result_buffer();
          release_permute();
        end
      join
      rst_n      = 1'b1;
      ring_rst_n = 1'b1;
    end
    else begin
      @(negedge clk);
      apply_start(start);
      rst_n = 1'b0;
      fork
        repeat (CORE_RESET) @(negedge clk);
        begin
          wait (dut.core_reset === 1'b1);
          repeat (RELEASE_CYCLE) @(posedge clk);
          @(negedge clk);
          release_decoder();
          release_result_buffer();
          release_permute();
        end
      join
      rst_n = 1'b1;
    end

    // First cycle after the reset
    waited = 0;
    while (dut.core_reset !== 1'b0 && waited < READY_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (dut.core_reset !== 1'b0) begin
      fail("core_reset never fell");
    end
    check_decoder();
    check_result_buffer();
    check_permute();
    `EXPECT(dut.blk_ready, 1'b1)
    `EXPECT(dut.res_buffer_ready, 1'b1)
    `EXPECT(res_valid, 1'b0)

    send_first_op(length);
    run_block(length);

    $display("GATE_RESET %s: %0d errors", name, errors - errors_before);
  endtask

  // A wait that never ends fails the run
  initial begin
    #(RUN_LIMIT_NS);
    $display("GATE_RESET FAIL (stopped after %0.0f ns in %s)", RUN_LIMIT_NS, phase);
    $error("gate reset check did not finish");
    $finish;
  end

  initial begin
    run_scenario("power-on reset, busy start", "busy", 1'b1, 16);
    run_scenario("core reset, hidden start", "hidden", 1'b0, 200);
    run_scenario("core reset, wrapped result level", "wrapped", 1'b0, 40);
    run_scenario("core reset, busy start", "busy", 1'b0, 130);

    if (errors == 0 && checks > 0) begin
      $display("GATE_RESET PASS (%0d checks)", checks);
    end
    else begin
      $display("GATE_RESET FAIL (%0d errors in %0d checks)", errors, checks);
      $error("gate reset check failed");
    end
    $finish;
  end

endmodule
