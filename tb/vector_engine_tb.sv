// ----------------------------------------------------------------------------
// vector_engine_tb.sv
// Self-checking top-level testbench of the vector engine
// ----------------------------------------------------------------------------

module vector_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ve_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  OPS_MAX       = 4096;
  localparam int  BEATS_MAX     = 32768;
  localparam int  CFG_MAX       = 256;
  localparam int  N             = CORRELATORS_PER_LANE;
  localparam real RING_PHASE_NS = 3.7;
  localparam int  STALL_LIMIT   = 20000;
  localparam int  RESET_SETTLE  = 4;
  localparam int  MARCH_CYCLES  = 2560;
  localparam int  PROBE_CYCLES  = 100;

  // VITERBI block lengths outside these ranges are rejected
  localparam int  K7_LENGTH_MIN = 1;
  localparam int  K7_LENGTH_MAX = 960;
  localparam int  K9_LENGTH_MIN = 9;
  localparam int  K9_LENGTH_MAX = 512;

  // Steps of CONTROL.clear_illegal against a rejected DESPREAD continuation
  localparam int  SWEEP_STEPS   = 20;

  localparam logic [31:0] ID_VALUE = 32'h5645_0001 | (32'(N) << 8);

  localparam logic [31:0] ST_BIST_BUSY  = 32'h01;
  localparam logic [31:0] ST_BIST_DONE  = 32'h02;
  localparam logic [31:0] ST_BIST_FAIL  = 32'h04;
  localparam logic [31:0] ST_ILLEGAL    = 32'h08;
  localparam logic [31:0] ST_CORE_READY = 32'h10;
  localparam logic [31:0] ST_CFG_SYNCED = 32'h20;

  string  test_name      = "basic";
  int     seed;
  int     op_gap;
  int     smp_gap;
  int     res_stall;
  int     hold_cycles;
  real    period_ns      = 1.176;
  real    ring_period_ns = 10.0;
  real    timeout_us     = 400.0;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                     clk        = 1'b0;
  logic                     rst_n      = 1'b0;
  logic                     ring_clk   = 1'b0;
  logic                     ring_rst_n = 1'b0;
  logic                     op_valid   = 1'b0;
  logic                     op_ready;
  logic [95:0]              op_data    = '0;
  logic                     smp_valid  = 1'b0;
  logic                     smp_ready;
  logic [127:0]             smp_data   = '0;
  logic                     res_valid;
  logic                     res_ready  = 1'b0;
  logic [127:0]             res_data;
  logic [7:0]               ring_in    = '0;
  logic [7:0]               ring_out;
  logic                     scan_en    = 1'b0;
  logic                     test_mode  = 1'b0;
  logic [VE_SCAN_PORTS-1:0] scan_in    = '0;
  logic [VE_SCAN_PORTS-1:0] scan_out;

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
  // Clocks
  // ==========================================================================

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The odd phase keeps ring edges off the core edges for the whole run
  initial begin
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    #(RING_PHASE_NS);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL with %0d errors", error_count);
    end
  endtask

  task automatic abort(input string message);
    fail(message);
    finish_run();
  endtask

  initial begin
    void'($value$plusargs("timeout_us=%f", timeout_us));
    #(timeout_us * 1000.0);
    abort($sformatf("watchdog: run still going after %0.1f us", timeout_us));
  end

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [95:0]  ops_mem  [0:OPS_MAX];
  logic [127:0] smp_mem  [0:BEATS_MAX];
  logic [127:0] res_mem  [0:BEATS_MAX];
  logic [39:0]  cfg_mem  [0:CFG_MAX];
  logic [31:0]  mark_mem [0:3];
  int           smp_prefix [0:OPS_MAX+1];
  int           res_prefix [0:OPS_MAX+1];
  int           op_count   = 0;
  int           smp_count  = 0;
  int           res_count  = 0;
  int           cfg_count  = 0;
  bit           case_illegal = 1'b0;
  bit           despread_rejected [0:OPS_MAX];
  string        case_name  = "";

  function automatic int op_length(input logic [95:0] op);
    return int'(op[OPF_LEN +: 6]) + 1;
  endfunction

  function automatic bit viterbi_rejected(input logic [95:0] op);
    int block;
    block = int'(op[OPF_VLEN +: 11]);
    if (op[OPF_OPCODE +: 6] != OP_VITERBI)
      return 1'b0;
    if (op[OPF_K9])
      return block < K9_LENGTH_MIN || block > K9_LENGTH_MAX;
    return block < K7_LENGTH_MIN || block > K7_LENGTH_MAX;
  endfunction

  // A rejected block runs no step
  function automatic int viterbi_steps(input logic [95:0] op);
    int block;
    block = int'(op[OPF_VLEN +: 11]);
    if (viterbi_rejected(op))
      return 0;
    return op[OPF_K9] ? block : block + 2 * TB_WINDOW_K7;
  endfunction

  function automatic int op_smp_beats(input logic [95:0] op);
    case (op[OPF_OPCODE +: 6])
      OP_LOAD:    return 4 * op_length(op);
      OP_VITERBI: return (viterbi_steps(op) * (op[OPF_RATE13] ? 3 : 2) + 15) / 16;
      default:    return 0;
    endcase
  endfunction

  function automatic int op_res_beats(input logic [95:0] op);
    int bits;
    bits = op[OPF_K9] ? int'(op[OPF_VLEN +: 11]) - 8 : int'(op[OPF_VLEN +: 11]);
    if (viterbi_rejected(op))
      bits = 0;
    case (op[OPF_OPCODE +: 6])
      OP_STORE:   return 4 * op_length(op);
      OP_VITERBI: return (bits + 127) / 128;
      default:    return 0;
    endcase
  endfunction

  // Work units of the throughput figures
  function automatic longint op_work(input logic [95:0] op);
    case (op[OPF_OPCODE +: 6])
      OP_CMAC:     return 16 * op_length(op);
      OP_DESPREAD: return 32 * N * op_length(op);
      OP_VITERBI:  return longint'(viterbi_steps(op));
      default:     return 0;
    endcase
  endfunction

  function automatic int read_count(input logic [127:0] entry, input int limit, input string what);
    if ($isunknown(entry) || entry > 128'(limit)) begin
      fail($sformatf("%s of case %s: missing or over %0d entries", what, case_name, limit));
      return 0;
    end
    return int'(entry);
  endfunction

  task automatic load_case(input string name, input bit with_marks);
    string base;
    case_name = name;
    base = {"tests/cases/", name};
    ops_mem[0] = 'x;
    smp_mem[0] = 'x;
    res_mem[0] = 'x;
    cfg_mem[0] = 'x;
    mark_mem[0] = 'x;
    $readmemh({base, ".ops.hex"}, ops_mem);
    $readmemh({base, ".smp.hex"}, smp_mem);
    $readmemh({base, ".res.hex"}, res_mem);
    $readmemh({base, ".cfg.hex"}, cfg_mem);
    op_count  = read_count(128'(ops_mem[0]), OPS_MAX - 2, "ops");
    smp_count = read_count(smp_mem[0], BEATS_MAX, "sample beats");
    res_count = read_count(res_mem[0], BEATS_MAX, "result beats");
    cfg_count = read_count(128'(cfg_mem[0]), CFG_MAX, "ring writes");
    if (with_marks) begin
      $readmemh({base, ".mark.hex"}, mark_mem);
      void'(read_count(128'(mark_mem[0]), 3, "marks"));
      if ($isunknown(mark_mem[1]) || int'(mark_mem[1]) >= op_count)
        fail($sformatf("mark of case %s is outside its ops", name));
    end

    // Every case has ops and results, and a file that could not be read
    // leaves a count of zero in a two-state simulator
    if (op_count == 0 || res_count == 0)
      fail($sformatf("case %s has no ops or no result beats", name));

    count_beats();
    if (smp_prefix[op_count] != smp_count)
      fail($sformatf("case %s: its ops take %0d sample beats, the file holds %0d",
                     name, smp_prefix[op_count], smp_count));
    if (res_prefix[op_count] != res_count)
      fail($sformatf("case %s: its ops give %0d result beats, the file holds %0d",
                     name, res_prefix[op_count], res_count));
    $display("case %s: %0d ops, %0d sample beats, %0d result beats, %0d ring writes",
             name, op_count, smp_count, res_count, cfg_count);
  endtask

  // Beats each operation moves. A DESPREAD continuation is rejected when no
  // restart came before it in the case, or when its sf differs from that of
  // the last restart, so every case must start with the stream closed.
  function automatic void count_beats();
    bit         stream_open;
    logic [1:0] stream_sf;
    case_illegal = 1'b0;
    stream_open = 1'b0;
    stream_sf = 2'd0;
    smp_prefix[0] = 0;
    res_prefix[0] = 0;
    for (int i = 0; i < op_count; i++) begin
      if ($isunknown(ops_mem[i + 1]))
        fail($sformatf("op %0d of case %s is unknown", i, case_name));
      despread_rejected[i] = 1'b0;
      if (ops_mem[i + 1][OPF_OPCODE +: 6] == OP_DESPREAD) begin
        if (ops_mem[i + 1][OPF_CLEAR]) begin
          stream_open = 1'b1;
          stream_sf = ops_mem[i + 1][OPF_SF +: 2];
        end else begin
          despread_rejected[i] = !stream_open || ops_mem[i + 1][OPF_SF +: 2] != stream_sf;
        end
      end
      smp_prefix[i + 1] = smp_prefix[i] + op_smp_beats(ops_mem[i + 1]);
      res_prefix[i + 1] = res_prefix[i] + op_res_beats(ops_mem[i + 1]);
      if (ops_mem[i + 1][OPF_OPCODE +: 6] > OP_FENCE || viterbi_rejected(ops_mem[i + 1]) ||
          despread_rejected[i])
        case_illegal = 1'b1;
    end
  endfunction

  function automatic logic [95:0] op_word(input logic [5:0] opcode, input int vd, input int va,
                                          input int vb, input int length, input int accumulator);
    logic [95:0] op;
    op = '0;
    op[OPF_OPCODE +: 6] = opcode;
    op[OPF_VD +: 7]     = 7'(vd);
    op[OPF_VA +: 7]     = 7'(va);
    op[OPF_VB +: 7]     = 7'(vb);
    op[OPF_LEN +: 6]    = 6'(length - 1);
    op[OPF_ACC +: 2]    = 2'(accumulator);
    return op;
  endfunction

  // A core reset clears the accumulators and the correlator sums, so
  // reading them out and storing the registers gives zeros
  function automatic void make_zero_case();
    localparam int BASE = 100;
    case_name = "zero_after_reset";
    op_count  = 0;
    for (int k = 0; k < 4; k++) begin
      op_count++;
      ops_mem[op_count] = op_word(OP_ACCRD, BASE + k, 0, 0, 1, k);
    end
    op_count++;
    ops_mem[op_count] = op_word(OP_CORRD, BASE + 4, 0, 0, 1, 0);
    op_count++;
    ops_mem[op_count] = op_word(OP_STORE, 0, BASE, 0, 4 + N, 0);
    smp_count = 0;
    cfg_count = 0;
    res_count = 4 * (4 + N);
    for (int i = 1; i <= res_count; i++)
      res_mem[i] = '0;
    count_beats();
  endfunction

  logic [31:0] alu_random = 32'h5;

  // Extremes often, so that every lane saturates both ways
  function automatic logic [15:0] alu_component();
    alu_random = next_random(alu_random);
    case (alu_random[2:0])
      3'd0:    return 16'h7FFF;
      3'd1:    return 16'h8000;
      3'd2:    return 16'h7FFF - 16'(alu_random[7:4]);
      3'd3:    return 16'h8000 + 16'(alu_random[7:4]);
      default: return alu_random[31:16];
    endcase
  endfunction

  function automatic logic [15:0] saturate16(input int value);
    if (value > 32767)
      return 16'h7FFF;
    if (value < -32768)
      return 16'h8000;
    return 16'(value);
  endfunction

  // Lane add and subtract on registers 0 to 7 and 8 to 15, with the
  // saturated results worked out here
  function automatic void make_alu_case();
    logic [511:0] first  [8];
    logic [511:0] second [8];
    logic [511:0] value;
    int           left;
    int           right;
    case_name = "lane_alu";
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 32; c++) begin
        first[r][16 * c +: 16]  = alu_component();
        second[r][16 * c +: 16] = alu_component();
      end
    end

    smp_count = 0;
    for (int r = 0; r < 16; r++) begin
      value = r < 8 ? first[r] : second[r - 8];
      for (int beat = 0; beat < 4; beat++) begin
        smp_count++;
        smp_mem[smp_count] = value[128 * beat +: 128];
      end
    end

    op_count = 4;
    ops_mem[1] = op_word(OP_LOAD, 0, 0, 0, 16, 0);
    ops_mem[2] = op_word(OP_VADD, 16, 0, 8, 8, 0);
    ops_mem[3] = op_word(OP_VSUB, 24, 0, 8, 8, 0);
    ops_mem[4] = op_word(OP_STORE, 0, 16, 0, 16, 0);

    res_count = 0;
    for (int op = 0; op < 2; op++) begin
      for (int r = 0; r < 8; r++) begin
        for (int c = 0; c < 32; c++) begin
          left  = int'($signed(first[r][16 * c +: 16]));
          right = int'($signed(second[r][16 * c +: 16]));
          value[16 * c +: 16] = saturate16(op == 0 ? left + right : left - right);
        end
        for (int beat = 0; beat < 4; beat++) begin
          res_count++;
          res_mem[res_count] = value[128 * beat +: 128];
        end
      end
    end
    cfg_count = 0;
    count_beats();
  endfunction

  // ==========================================================================
  // Op link driver
  // ==========================================================================

  bit          links_on    = 1'b0;
  int          op_limit    = 0;
  int          op_accepted = 0;
  longint      op_accept_cycle [0:OPS_MAX];
  real         op_accept_time  [0:OPS_MAX];
  longint      last_progress = 0;
  logic [31:0] op_random   = 32'h1;

  always @(posedge clk) begin
    op_random = next_random(op_random);
    if (op_valid && op_ready === 1'b1) begin
      if (links_on) begin
        op_accept_cycle[op_accepted] = cycle;
        op_accept_time[op_accepted] = $realtime;
        op_accepted++;
      end
      last_progress = cycle;
    end
    if (!links_on) begin
      op_valid <= 1'b0;
      op_data  <= {3{op_random}};
    end else if (!op_valid || op_ready === 1'b1) begin
      if (op_accepted < op_limit && op_random % 100 >= 32'(op_gap)) begin
        op_valid <= 1'b1;
        op_data  <= ops_mem[op_accepted + 1];
      end else begin
        op_valid <= 1'b0;
        op_data  <= {3{op_random}};
      end
    end
  end

  // ==========================================================================
  // Sample link driver
  // ==========================================================================

  int          smp_limit  = 0;
  int          smp_taken  = 0;
  logic [31:0] smp_random = 32'h2;

  always @(posedge clk) begin
    smp_random = next_random(smp_random);
    if (smp_valid && smp_ready === 1'b1) begin
      if (links_on)
        smp_taken++;
      last_progress = cycle;
    end
    if (!links_on) begin
      smp_valid <= 1'b0;
      smp_data  <= {4{smp_random}};
    end else if (!smp_valid || smp_ready === 1'b1) begin
      if (smp_taken < smp_limit && smp_random % 100 >= 32'(smp_gap)) begin
        smp_valid <= 1'b1;
        smp_data  <= smp_mem[smp_taken + 1];
      end else begin
        smp_valid <= 1'b0;
        smp_data  <= {4{smp_random}};
      end
    end
  end

  // ==========================================================================
  // Result link monitor
  // ==========================================================================

  int          res_limit      = 0;
  int          res_taken      = 0;
  int          res_errors     = 0;
  longint      res_last_cycle = 0;
  real         res_last_time  = 0.0;
  int          hold_left      = 0;
  int          hold_point [0:3];
  bit          hold_done  [0:3];
  int          hold_count     = 0;
  logic [31:0] res_random     = 32'h3;

  function automatic int op_of_beat(input int beat);
    for (int i = 0; i < op_count; i++)
      if (res_prefix[i + 1] > beat)
        return i;
    return op_count;
  endfunction

  always @(posedge clk) begin
    res_random = next_random(res_random);
    if (res_valid === 1'b1 && res_ready) begin
      if (links_on) begin
        if (res_taken >= res_limit) begin
          fail($sformatf("case %s: result beat %0d beyond the %0d expected (%h)",
                         case_name, res_taken, res_limit, res_data));
        end else if (res_data !== res_mem[res_taken + 1]) begin
          res_errors++;
          if (res_errors <= 8)
            fail($sformatf("case %s: result beat %0d (op %0d) is %h, expected %h",
                           case_name, res_taken, op_of_beat(res_taken), res_data,
                           res_mem[res_taken + 1]));
        end
        res_taken++;
        res_last_cycle = cycle;
        res_last_time  = $realtime;
      end
      last_progress = cycle;
    end

    for (int i = 0; i < hold_count; i++) begin
      if (!hold_done[i] && links_on && res_valid === 1'b1 && res_taken >= hold_point[i]) begin
        hold_done[i] = 1'b1;
        hold_left = hold_cycles;
      end
    end

    if (!links_on) begin
      res_ready <= 1'b0;
    end else if (hold_left > 0) begin
      hold_left--;
      res_ready <= 1'b0;
    end else begin
      res_ready <= res_random % 100 >= 32'(res_stall);
    end
  end

  // ==========================================================================
  // Link protocol and core reset checks
  // ==========================================================================

  int           reset_edges   = 0;
  int           release_edges = 1000;
  bit           reset_long    = 1'b0;
  bit           core_up       = 1'b0;
  bit           beat_held     = 1'b0;
  logic [127:0] held_data     = '0;
  longint       release_cycle = 0;

  always @(posedge clk) begin
    bit window;
    // A pulse shorter than the synchronizer delay reaches the core only after
    // the pin has risen again, so the release window follows long resets alone
    window = (!rst_n && reset_edges >= RESET_SETTLE) ||
             (rst_n && release_edges < 2 && reset_long);

    if (window) begin
      if (op_ready !== 1'b0)
        fail("op_ready is not low while the core is in reset");
      if (smp_ready !== 1'b0)
        fail("smp_ready is not low while the core is in reset");
      if (res_valid !== 1'b0)
        fail("res_valid is not low while the core is in reset");
    end else if (core_up) begin
      if ($isunknown({op_ready, smp_ready, res_valid}))
        fail("a link handshake output is unknown");
      if (res_valid === 1'b1 && $isunknown(res_data))
        fail("res_data is unknown while res_valid is high");
    end

    // A presented result beat stays until it is taken
    if (beat_held && rst_n) begin
      if (res_valid !== 1'b1)
        fail("res_valid dropped before its beat was taken");
      else if (res_data !== held_data)
        fail("res_data changed while its beat waited for res_ready");
    end
    beat_held = rst_n && release_edges >= RESET_SETTLE + 2 && res_valid === 1'b1 && !res_ready;
    held_data = res_data;

    if (!rst_n) begin
      reset_edges++;
      release_edges = 0;
      reset_long = reset_edges > RESET_SETTLE;
    end else begin
      reset_edges = 0;
      if (release_edges < 1000)
        release_edges++;
      if (release_edges >= 2)
        core_up = 1'b1;
    end
  end

  // ==========================================================================
  // Ring driver
  // ==========================================================================

  // Bit 8 marks the last byte of a timed frame
  logic [8:0]  tx_queue [$];
  bit          tx_mark_pending = 1'b0;
  real         tx_mark_time    = 0.0;
  logic [31:0] ring_random     = 32'h4;

  always @(posedge ring_clk) begin
    logic [8:0] entry;
    ring_random = next_random(ring_random);
    if (tx_mark_pending) begin
      tx_mark_time = $realtime;
      tx_mark_pending = 1'b0;
    end
    if (tx_queue.size() > 0) begin
      entry = tx_queue.pop_front();
      ring_in <= entry[7:0];
      tx_mark_pending = entry[8];
    end else begin
      ring_in <= {1'b0, ring_random[6:0]};
    end
  end

  task automatic ring_send(input logic [7:0] head, input logic [7:0] address,
                           input logic [31:0] data, input bit timed);
    tx_queue.push_back({1'b0, head});
    tx_queue.push_back({1'b0, address});
    for (int i = 0; i < 4; i++)
      tx_queue.push_back({timed && i == 3, data[8 * i +: 8]});
  endtask

  // ==========================================================================
  // Ring monitor and ring reset checks
  // ==========================================================================

  logic [47:0] rx_queue      [$];
  real         rx_time_queue [$];
  logic [7:0]  rx_bytes [0:5];
  int          rx_position         = 0;
  real         rx_b2_time          = 0.0;
  int          ring_reset_edges    = 0;
  int          ring_release_edges  = 1000;
  bit          ring_up             = 1'b0;

  always @(posedge ring_clk) begin
    bit window;
    window = (!ring_rst_n && ring_reset_edges >= RESET_SETTLE) ||
             (ring_rst_n && ring_release_edges < 2);

    if (window && ring_out[7] !== 1'b0)
      fail("ring_out carries a frame byte while the ring is in reset");
    else if (!window && ring_up && $isunknown(ring_out))
      fail("ring_out is unknown");

    if (!ring_rst_n || window) begin
      rx_position = 0;
    end else if (rx_position == 0) begin
      if (ring_out[7] === 1'b1) begin
        rx_bytes[0] = ring_out;
        rx_position = 1;
      end
    end else begin
      rx_bytes[rx_position] = ring_out;
      // ring_out is registered, so the byte left the design one edge ago
      if (rx_position == 2)
        rx_b2_time = $realtime - ring_period_ns;
      rx_position++;
      if (rx_position == 6) begin
        rx_queue.push_back({rx_bytes[5], rx_bytes[4], rx_bytes[3], rx_bytes[2],
                            rx_bytes[1], rx_bytes[0]});
        rx_time_queue.push_back(rx_b2_time);
        rx_position = 0;
      end
    end

    if (!ring_rst_n) begin
      ring_reset_edges++;
      ring_release_edges = 0;
    end else begin
      ring_reset_edges = 0;
      if (ring_release_edges < 1000)
        ring_release_edges++;
      if (ring_release_edges >= 2)
        ring_up = 1'b1;
    end
  end

  // ==========================================================================
  // Ring accesses
  // ==========================================================================

  logic [31:0] ring_model [0:255];

  function automatic logic [31:0] ring_write_mask(input logic [7:0] address);
    if (address == RR_SCR_X_INIT || address == RR_SCR_Y_INIT)
      return 32'h3_FFFF;
    if (address >= RR_CODE_BASE && address < RR_CODE_BASE + 8'(N))
      return 32'h7FF;
    return 32'h0;
  endfunction

  function automatic void ring_model_reset();
    for (int i = 0; i < 256; i++)
      ring_model[i] = 32'h0;
    ring_model[RR_ID]         = ID_VALUE;
    ring_model[RR_SCR_X_INIT] = 32'h0_0001;
    ring_model[RR_SCR_Y_INIT] = 32'h3_FFFF;
  endfunction

  function automatic void drop_stray_frames(input string where);
    if (rx_queue.size() != 0)
      fail($sformatf("%0d unrequested ring frame(s) before %s", rx_queue.size(), where));
    rx_queue.delete();
    rx_time_queue.delete();
  endfunction

  task automatic ring_transfer(input bit write, input logic [5:0] hop, input logic [7:0] address,
                               input logic [31:0] data, input bit timed,
                               output logic [31:0] returned);
    logic [47:0] frame;
    logic [5:0]  hop_back;
    int          waited;
    drop_stray_frames("a ring access");
    ring_send({1'b1, write, hop}, address, data, timed);
    waited = 0;
    while (rx_queue.size() == 0) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("ring frame to address %h never came back", address));
        returned = 'x;
        return;
      end
    end
    frame = rx_queue.pop_front();
    void'(rx_time_queue.pop_front());
    hop_back = (hop == 6'd0 || hop == 6'd63) ? 6'd63 : hop - 6'd1;
    if (frame[7:0] !== {1'b1, write, hop_back})
      fail($sformatf("ring frame came back with start byte %h, expected %h",
                     frame[7:0], {1'b1, write, hop_back}));
    if (frame[15:8] !== address)
      fail($sformatf("ring frame came back with address %h, expected %h", frame[15:8], address));
    if ((write || hop != 6'd0) && frame[47:16] !== data)
      fail($sformatf("ring frame data changed from %h to %h (hop %0d)", data, frame[47:16], hop));
    returned = frame[47:16];
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ring_transfer(1'b1, 6'd0, address, data, 1'b0, unused);
    ring_model[address] = (ring_model[address] & ~ring_write_mask(address)) |
                          (data & ring_write_mask(address));
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    ring_transfer(1'b0, 6'd0, address, 32'h0, 1'b0, data);
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] data;
    ring_read(address, data);
    if (data !== expected)
      fail($sformatf("ring register %h reads %h, expected %h", address, data, expected));
  endtask

  task automatic check_ring_registers();
    ring_expect(RR_ID, ID_VALUE);
    ring_expect(RR_SCR_X_INIT, ring_model[RR_SCR_X_INIT]);
    ring_expect(RR_SCR_Y_INIT, ring_model[RR_SCR_Y_INIT]);
    for (int k = 0; k < N; k++)
      ring_expect(RR_CODE_BASE + 8'(k), ring_model[RR_CODE_BASE + 8'(k)]);
  endtask

  // Reads STATUS back to back until (STATUS & mask) == value
  task automatic ring_poll(input logic [31:0] mask, input logic [31:0] value, input int max_frames,
                           input bit after_write, output logic [31:0] status,
                           output real match_time, output bit busy_seen);
    logic [47:0] frame;
    real         b2_time;
    int          sent;
    int          received;
    int          waited;
    int          skip;
    bit          found;
    drop_stray_frames("a STATUS poll");
    skip = after_write ? 1 : 0;
    sent = 0;
    received = 0;
    waited = 0;
    found = 1'b0;
    busy_seen = 1'b0;
    match_time = 0.0;
    status = 'x;
    while (!found || received < sent) begin
      if (!found && sent < max_frames && tx_queue.size() < 6) begin
        ring_send({2'b10, 6'd0}, RR_STATUS, 32'h0, 1'b0);
        sent++;
      end
      @(posedge ring_clk);
      waited++;
      while (rx_queue.size() > 0) begin
        frame = rx_queue.pop_front();
        b2_time = rx_time_queue.pop_front();
        if (skip > 0) begin
          if (frame[15:0] !== {RR_CONTROL, 8'hFF})
            fail($sformatf("CONTROL write came back as %h", frame));
          skip--;
          continue;
        end
        received++;
        if (frame[15:0] !== {RR_STATUS, 8'hBF})
          fail($sformatf("STATUS poll frame came back as %h", frame));
        if ((frame[47:16] & ST_BIST_BUSY) === ST_BIST_BUSY)
          busy_seen = 1'b1;
        if (!found) begin
          status = frame[47:16];
          if ((frame[47:16] & mask) === value) begin
            found = 1'b1;
            match_time = b2_time;
          end
        end
      end
      if (!found && sent >= max_frames && received >= sent) begin
        fail($sformatf("STATUS never showed %h under mask %h (last %h)", value, mask, status));
        return;
      end
      if (waited > 6 * max_frames + 400) begin
        fail("STATUS poll frames stopped coming back");
        return;
      end
    end
  endtask

  task automatic wait_synced();
    logic [31:0] status;
    real         unused_time;
    bit          unused_busy;
    ring_poll(ST_CORE_READY | ST_CFG_SYNCED, ST_CORE_READY | ST_CFG_SYNCED, 200, 1'b0,
              status, unused_time, unused_busy);
  endtask

  task automatic apply_cfg();
    for (int i = 1; i <= cfg_count; i++)
      ring_write(cfg_mem[i][39:32], cfg_mem[i][31:0]);
  endtask

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  task automatic power_on();
    links_on = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_model_reset();
    repeat (24) @(posedge clk);
    repeat (RESET_SETTLE + 2) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
  endtask

  task automatic clear_counters();
    op_accepted = 0;
    smp_taken   = 0;
    res_taken   = 0;
    res_errors  = 0;
    hold_left   = 0;
    for (int i = 0; i < 4; i++)
      hold_done[i] = 1'b0;
    last_progress = cycle;
  endtask

  // Holds start at the first beat of each long Viterbi block
  task automatic set_holds(input int limit);
    hold_count = 0;
    for (int i = 0; i < limit && hold_count < 4 && hold_cycles > 0; i++) begin
      if (ops_mem[i + 1][OPF_OPCODE +: 6] == OP_VITERBI && viterbi_steps(ops_mem[i + 1]) >= 512) begin
        hold_point[hold_count] = res_prefix[i];
        hold_count++;
      end
    end
  endtask

  task automatic set_limit(input int limit);
    op_limit  = limit;
    smp_limit = smp_prefix[limit];
    res_limit = res_prefix[limit];
  endtask

  task automatic start_case(input int limit);
    @(negedge clk);
    clear_counters();
    set_limit(limit);
    set_holds(limit);
    links_on = 1'b1;
  endtask

  function automatic string link_state();
    return $sformatf("ops %0d/%0d, sample beats %0d/%0d, result beats %0d/%0d",
                     op_accepted, op_limit, smp_taken, smp_limit, res_taken, res_limit);
  endfunction

  task automatic wait_progress(input string what);
    @(posedge clk);
    if (cycle - last_progress > longint'(STALL_LIMIT))
      abort($sformatf("case %s stalled %0d cycles waiting for %s: %s",
                      case_name, STALL_LIMIT, what, link_state()));
  endtask

  task automatic wait_accepted(input int count);
    while (op_accepted < count)
      wait_progress($sformatf("op %0d", count - 1));
  endtask

  task automatic wait_case();
    while (op_accepted < op_limit || smp_taken < smp_limit || res_taken < res_limit)
      wait_progress("the end of the case");
  endtask

  // Trailing beats would show up as beats beyond the expected count
  task automatic end_case();
    repeat (64) @(posedge clk);
    @(negedge clk);
    links_on = 1'b0;
    $display("case %s done at cycle %0d: %s", case_name, cycle, link_state());
  endtask

  task automatic run_case(input string name);
    load_case(name, 1'b0);
    apply_cfg();
    wait_synced();
    start_case(op_count);
    wait_case();
    end_case();
  endtask

  task automatic check_illegal_status();
    logic [31:0] status;
    real         unused_time;
    bit          unused_busy;
    ring_poll(ST_ILLEGAL, case_illegal ? ST_ILLEGAL : 32'h0, 40, 1'b0, status, unused_time,
              unused_busy);
    if (case_illegal) begin
      ring_write(RR_CONTROL, 32'h2);
      ring_poll(ST_ILLEGAL, 32'h0, 40, 1'b0, status, unused_time, unused_busy);
    end
  endtask

  // Links go quiet first, so no beat of the old stream is counted
  task automatic core_reset_assert(input bit present_first);
    @(negedge clk);
    rst_n = 1'b0;
    links_on = 1'b0;
    repeat (RESET_SETTLE + 1) @(posedge clk);
    @(negedge clk);
    clear_counters();
    links_on = present_first;
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  task automatic core_reset(input int low_cycles, input bit present_first);
    core_reset_assert(present_first);
    repeat (low_cycles) @(posedge clk);
    core_reset_release();
  endtask

  task automatic ring_reset(input int low_cycles);
    logic [47:0] frame;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RESET_SETTLE + 1) @(posedge ring_clk);

    // A write inside the reset must not land
    drop_stray_frames("a ring reset");
    ring_send({2'b11, 6'd0}, RR_SCR_X_INIT, 32'h0002_AAAA, 1'b0);
    repeat (low_cycles) @(posedge ring_clk);
    if (rx_queue.size() != 0)
      fail("a ring frame came back while the ring was in reset");
    rx_queue.delete();
    rx_time_queue.delete();

    // STATUS read whose start byte is on ring_in in the first cycle after the reset
    @(negedge ring_clk);
    ring_send({2'b10, 6'd0}, RR_STATUS, 32'h0, 1'b0);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_model_reset();
    repeat (40) @(posedge ring_clk);
    if (rx_queue.size() > 1) begin
      fail("one ring read right after the ring reset came back more than once");
    end else if (rx_queue.size() == 1) begin
      frame = rx_queue[0];
      if (frame[15:0] !== {RR_STATUS, 8'hBF})
        fail($sformatf("ring read right after the ring reset came back as %h", frame));
      $display("ring read in the first cycle after the ring reset was served");
    end else begin
      $display("ring read in the first cycle after the ring reset was dropped");
    end
    rx_queue.delete();
    rx_time_queue.delete();
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic test_basic();
    logic [31:0] status;
    logic [31:0] data;
    real         unused_time;
    bit          unused_busy;
    power_on();
    wait_synced();
    ring_poll(32'h3F, ST_CORE_READY | ST_CFG_SYNCED, 4, 1'b0, status, unused_time, unused_busy);

    // Reset values, reserved addresses and write masks
    check_ring_registers();
    ring_expect(RR_BIST_FAILMAP, 32'h0);
    ring_expect(RR_BIST_CYCLES, 32'h0);
    ring_expect(8'h05, 32'h0);
    ring_expect(8'h7F, 32'h0);
    ring_expect(RR_CODE_BASE + 8'(N), 32'h0);
    ring_write(RR_ID, 32'hFFFF_FFFF);
    ring_write(8'h05, 32'hFFFF_FFFF);
    ring_write(RR_SCR_X_INIT, 32'hFFFF_FFFF);
    ring_write(RR_CODE_BASE + 8'(N - 1), 32'hFFFF_FFFF);
    check_ring_registers();
    ring_expect(8'h05, 32'h0);
    ring_write(RR_SCR_X_INIT, 32'h0_0001);
    ring_write(RR_CODE_BASE + 8'(N - 1), 32'h0);

    // Frames for other nodes pass through untouched
    ring_transfer(1'b1, 6'd3, RR_SCR_X_INIT, 32'h0001_5555, 1'b0, data);
    ring_transfer(1'b0, 6'd1, RR_ID, 32'hA5C3_0F96, 1'b0, data);
    ring_transfer(1'b0, 6'd63, RR_ID, 32'h1234_5678, 1'b0, data);
    ring_transfer(1'b1, 6'd63, RR_SCR_Y_INIT, 32'h0000_0000, 1'b0, data);
    check_ring_registers();

    run_case("basic");
    check_illegal_status();

    make_alu_case();
    start_case(op_count);
    wait_case();
    end_case();

    run_case("hazards");
  endtask

  task automatic test_viterbi(input string name);
    if (hold_cycles == 0)
      hold_cycles = 1500;
    power_on();
    run_case(name);
    if (name == "k7")
      run_case("vitmix");
  endtask

  // STATUS as carried by a status transfer that started after this call
  task automatic status_expect(input logic [31:0] expected);
    repeat (20) @(posedge ring_clk);
    ring_expect(RR_STATUS, expected);
  endtask

  // The case runs whole, then again with a stop before and after each
  // rejected op. At the stop after it the result link stays open and no
  // beat may come. A sample beat taken by the rejected op would leave the
  // block after it short, which then fails on its results or stalls.
  task automatic test_vlenrange();
    logic [31:0] status;
    real         unused_time;
    bit          unused_busy;
    int          rejected;
    if (hold_cycles == 0)
      hold_cycles = 300;
    power_on();
    run_case("vlenrange");
    if (!case_illegal)
      abort("case vlenrange holds no rejected op");
    check_illegal_status();

    start_case(0);
    rejected = 0;
    for (int i = 0; i < op_count; i++) begin
      if (!viterbi_rejected(ops_mem[i + 1]))
        continue;
      set_limit(i);
      wait_case();
      status_expect(ST_CORE_READY | ST_CFG_SYNCED);

      set_limit(i + 1);
      wait_accepted(i + 1);
      repeat (PROBE_CYCLES) @(posedge clk);

      ring_poll(ST_ILLEGAL, ST_ILLEGAL, 40, 1'b0, status, unused_time, unused_busy);
      ring_write(RR_CONTROL, 32'h2);
      ring_poll(ST_ILLEGAL, 32'h0, 40, 1'b0, status, unused_time, unused_busy);
      rejected++;
    end
    set_limit(op_count);
    wait_case();
    end_case();
    status_expect(ST_CORE_READY | ST_CFG_SYNCED);
    $display("vlenrange: stopped at %0d rejected ops", rejected);
  endtask

  // Cycle of the first edge from now on at which op_ready is high
  task automatic wait_op_ready(output longint ready_cycle);
    do
      wait_progress("op_ready");
    while (op_ready !== 1'b1);
    ready_cycle = cycle;
  endtask

  task automatic expect_first_cycle(input int index, input longint ready_cycle, input string after);
    if (op_accept_cycle[index] != ready_cycle)
      fail($sformatf("op %0d of case %s was accepted at cycle %0d, not in the first cycle %0d after %s",
                     index, case_name, op_accept_cycle[index], ready_cycle, after));
    else
      $display("op %0d of case %s accepted in the first cycle after %s", index, case_name, after);
  endtask

  // Ring reset alone. The next op is presented from the release of ring_rst_n
  // on and is taken at the first clk edge after it, before the shadows have
  // taken the ring's reset values.
  task automatic ring_reset_then_op(input int index, input int low_cycles);
    longint first_edge;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RESET_SETTLE + 1 + low_cycles) @(posedge ring_clk);
    drop_stray_frames("the end of a ring reset");
    @(negedge clk);
    ring_rst_n = 1'b1;
    ring_model_reset();
    set_limit(index + 1);
    op_valid = 1'b1;
    op_data  = ops_mem[index + 1];
    @(posedge clk);
    first_edge = cycle;
    wait_accepted(index + 1);
    expect_first_cycle(index, first_edge, "a ring reset");

    // Bytes sent while the ring's own reset synchronizer still holds are lost
    repeat (40) @(posedge ring_clk);
    drop_stray_frames("the first ring access after a ring reset");
  endtask

  // Memory test started once the ops before it have been accepted. The next
  // op waits at the link and must be taken when op_ready rises at the end.
  task automatic memory_test_then_op(input int index);
    logic [31:0] status;
    logic [31:0] data;
    real         unused_time;
    bit          unused_busy;
    longint      ready_cycle;
    ring_transfer(1'b1, 6'd0, RR_CONTROL, 32'h1, 1'b0, data);
    repeat (200) @(posedge clk);
    if (op_ready !== 1'b0)
      fail("op_ready is not low during a memory test");
    @(negedge clk);
    set_limit(index + 1);
    wait_op_ready(ready_cycle);
    wait_accepted(index + 1);
    expect_first_cycle(index, ready_cycle, "a memory test");
    ring_poll(ST_BIST_DONE, ST_BIST_DONE, 700, 1'b0, status, unused_time, unused_busy);
    if ((status & (ST_BIST_BUSY | ST_BIST_FAIL)) !== 32'h0)
      fail($sformatf("STATUS after the memory test is %h", status));
  endtask

  // Core reset with the ring writes of the next case made while the core is
  // held. Its first op waits through the reset and must be taken when
  // op_ready rises.
  task automatic core_reset_then_case(input string name);
    int     saved_op_gap;
    longint ready_cycle;
    $display("core reset at cycle %0d in case %s: %s", cycle, case_name, link_state());
    saved_op_gap = op_gap;
    op_gap = 0;
    core_reset_assert(1'b0);
    @(negedge clk);
    load_case(name, 1'b0);
    apply_cfg();
    set_limit(op_count);
    links_on = 1'b1;
    repeat (20) @(posedge clk);
    core_reset_release();
    wait_op_ready(ready_cycle);
    wait_accepted(1);
    expect_first_cycle(0, ready_cycle, "a core reset");
    op_gap = saved_op_gap;
    wait_case();
    end_case();
  endtask

  // Stops before and after every rejected continuation and illegal opcode
  // below the limit, as for the block length rejection
  task automatic stop_at_rejected(input int limit);
    logic [31:0] status;
    real         unused_time;
    bit          unused_busy;
    int          stops;
    stops = 0;
    for (int i = 0; i < limit; i++) begin
      if (!despread_rejected[i] && ops_mem[i + 1][OPF_OPCODE +: 6] <= OP_FENCE)
        continue;
      set_limit(i);
      wait_case();
      status_expect(ST_CORE_READY | ST_CFG_SYNCED);

      set_limit(i + 1);
      wait_accepted(i + 1);
      repeat (PROBE_CYCLES) @(posedge clk);

      ring_poll(ST_ILLEGAL, ST_ILLEGAL, 40, 1'b0, status, unused_time, unused_busy);
      ring_write(RR_CONTROL, 32'h2);
      ring_poll(ST_ILLEGAL, 32'h0, 40, 1'b0, status, unused_time, unused_busy);
      stops++;
    end
    $display("sfcheck: stopped at %0d rejected ops of case %s", stops, case_name);
  endtask

  // Each rejected continuation from the first one on is sent one cycle later
  // against a write of CONTROL.clear_illegal than the one before. One taken
  // before the clear leaves illegal_op clear, one taken after it leaves it
  // set, and the outcome of the same cycle is free. The steps must span both
  // sides, so that the meeting cycle lies among them.
  task automatic sweep_clear_illegal(input int first);
    logic [47:0] frame;
    logic [31:0] status;
    real         last_mark;
    int          saved_op_gap;
    int          waited;
    string       outcomes;
    saved_op_gap = op_gap;
    op_gap = 0;
    outcomes = "";
    set_limit(first);
    wait_case();
    status_expect(ST_CORE_READY | ST_CFG_SYNCED);
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      if (first + step >= op_count || !despread_rejected[first + step])
        abort($sformatf("case %s: op %0d is not a rejected continuation", case_name, first + step));
      drop_stray_frames("a clear_illegal write");
      last_mark = tx_mark_time;
      ring_send({2'b11, 6'd0}, RR_CONTROL, 32'h2, 1'b1);
      while (tx_mark_time == last_mark)
        @(posedge clk);
      repeat (step) @(posedge clk);
      @(negedge clk);
      set_limit(first + step + 1);
      wait_accepted(first + step + 1);
      waited = 0;
      while (rx_queue.size() == 0 && waited < 200) begin
        @(posedge ring_clk);
        waited++;
      end
      if (rx_queue.size() == 0) begin
        abort("CONTROL write of the sweep never came back");
      end
      frame = rx_queue.pop_front();
      void'(rx_time_queue.pop_front());
      if (frame[15:0] !== {RR_CONTROL, 8'hFF})
        fail($sformatf("CONTROL write of the sweep came back as %h", frame));

      repeat (20) @(posedge ring_clk);
      ring_read(RR_STATUS, status);
      if ($isunknown(status[3]))
        fail("illegal_op is unknown after the sweep step");
      outcomes = {outcomes, status[3] ? "1" : "0"};
      if (status[3]) begin
        ring_write(RR_CONTROL, 32'h2);
        status_expect(ST_CORE_READY | ST_CFG_SYNCED);
      end
    end
    $display("sfcheck: illegal_op after each sweep step %s", outcomes);
    if (outcomes.getc(0) != "0" || outcomes.getc(SWEEP_STEPS - 1) != "1")
      fail($sformatf("the sweep does not span the clear_illegal write (%s)", outcomes));
    op_gap = saved_op_gap;
  endtask

  // DESPREAD continuations with the stream closed, with another sf, behind
  // restarts and rejected ones, with clear_illegal swept across them, and
  // with each reset alone in mid-stream
  task automatic test_sfcheck();
    int ring_point;
    int bist_point;
    int core_point;
    power_on();
    load_case("sfcheck", 1'b1);
    if (!case_illegal)
      abort("case sfcheck holds no rejected continuation");
    apply_cfg();
    wait_synced();
    start_case(op_count);
    wait_case();
    end_case();
    check_illegal_status();

    // Again from a core reset, with stops and the sweep
    core_reset(24, 1'b0);
    start_case(0);
    stop_at_rejected(int'(mark_mem[2]));
    sweep_clear_illegal(int'(mark_mem[2]));
    set_limit(op_count);
    wait_case();
    end_case();
    status_expect(ST_CORE_READY | ST_CFG_SYNCED);

    // Ring reset, memory test and core reset, each alone in mid-stream
    power_on();
    load_case("sfreset", 1'b1);
    ring_point = int'(mark_mem[1]);
    bist_point = int'(mark_mem[2]);
    core_point = int'(mark_mem[3]);
    if ($isunknown(mark_mem[3]) || !(ring_point < bist_point && bist_point < core_point &&
                                      core_point == op_count - 1))
      abort("case sfreset: its marks do not give the three reset points");
    apply_cfg();
    wait_synced();

    // The restart must have issued before the ring reset, whose reset values
    // reach the shadows in an order that is free against it
    start_case(ring_point);
    wait_case();
    repeat (20) @(posedge clk);
    ring_reset_then_op(ring_point, 16);
    wait_synced();
    check_ring_registers();

    set_limit(bist_point);
    wait_accepted(bist_point);
    memory_test_then_op(bist_point);

    set_limit(core_point);
    wait_case();
    set_limit(core_point + 1);
    wait_accepted(core_point + 1);
    repeat (20) @(posedge clk);
    core_reset_then_case("sfafter");
    repeat (100) @(posedge clk);
    short_reset_check("sfafter");
    check_illegal_status();
  endtask

  task automatic test_cfgswitch();
    int last_a;
    power_on();
    load_case("cfgswitch", 1'b1);
    last_a = int'(mark_mem[2]);
    if ($isunknown(mark_mem[2]) || last_a >= op_count)
      abort("cfgswitch: its second mark is outside its ops");
    apply_cfg();
    wait_synced();
    start_case(last_a + 1);
    wait_accepted(last_a + 1);
    repeat (32) @(posedge clk);

    // Second code set lands while the long despread runs
    cfg_mem[0] = 'x;
    $readmemh("tests/cases/cfgswitch.cfg2.hex", cfg_mem);
    cfg_count = read_count(128'(cfg_mem[0]), CFG_MAX, "second ring writes");
    apply_cfg();
    wait_synced();
    @(negedge clk);
    set_limit(op_count);
    wait_case();
    end_case();
  endtask

  // Case run after a core reset: the zero case, or a case file
  task automatic load_reset_case(input string name);
    if (name == "")
      make_zero_case();
    else
      load_case(name, 1'b0);
  endtask

  // The first op is presented through the reset and in the first cycle after it
  task automatic core_reset_check(input string name);
    int saved_op_gap;
    $display("core reset at cycle %0d in case %s: %s", cycle, case_name, link_state());
    saved_op_gap = op_gap;
    op_gap = 0;
    core_reset_assert(1'b0);
    @(negedge clk);
    load_reset_case(name);
    set_limit(op_count);
    set_holds(op_count);
    links_on = 1'b1;
    repeat (20) @(posedge clk);
    core_reset_release();
    wait_accepted(1);
    $display("first op after the core reset accepted %0d cycles after release",
             op_accept_cycle[0] - release_cycle);
    op_gap = saved_op_gap;
    wait_case();
    end_case();
  endtask

  // One cycle of rst_n, which the gates must still let through to every unit
  task automatic short_reset_check(input string name);
    $display("one-cycle core reset at cycle %0d in case %s: %s", cycle, case_name, link_state());
    @(negedge clk);
    rst_n = 1'b0;
    links_on = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (RESET_SETTLE + 4) @(posedge clk);
    @(negedge clk);
    clear_counters();
    load_reset_case(name);
    set_limit(op_count);
    set_holds(op_count);
    links_on = 1'b1;
    wait_case();
    end_case();
  endtask

  task automatic test_resets();
    int saved_op_gap;
    int saved_smp_gap;
    power_on();

    // Core reset alone, in the middle of a multiply-accumulate stream
    load_case("work_cmac_a", 1'b1);
    apply_cfg();
    wait_synced();
    start_case(op_count);
    wait_accepted(int'(mark_mem[1]) + 4);
    repeat (20) @(posedge clk);
    core_reset_check("");
    // Short core reset on an idle engine whose unit gates have closed over
    // full accumulators
    load_case("work_cmac_a", 1'b1);
    wait_synced();
    start_case(op_count);
    wait_case();
    end_case();
    repeat (100) @(posedge clk);
    short_reset_check("");

    // Short core reset while the multiply-accumulates run, after the loads.
    // The top's reset drops the partition clock enable a cycle before the
    // partitions see theirs, so only the hold-open of the gates lets it in.
    load_case("work_cmac_a", 1'b1);
    wait_synced();
    start_case(op_count);
    while (smp_taken < smp_limit)
      wait_progress("the loads");
    repeat (200) @(posedge clk);
    short_reset_check("");

    // K=9 blocks cut by a core reset, long and short, and K=9 blocks right
    // after a reset of an idle engine whose metric groups hold the last
    // block's values. The first block after a reset uses the start metrics.
    load_case("k9reset", 1'b0);
    wait_synced();
    start_case(op_count);
    wait_accepted(1);
    repeat (400) @(posedge clk);
    core_reset_check("k9reset");
    start_case(op_count);
    wait_accepted(1);
    repeat (400) @(posedge clk);
    short_reset_check("k9reset");
    repeat (100) @(posedge clk);
    core_reset_check("k9reset");
    repeat (100) @(posedge clk);
    short_reset_check("k9reset");

    // Core reset alone, in the middle of a despread case
    load_case("despread", 1'b0);
    apply_cfg();
    wait_synced();
    start_case(op_count);
    wait_accepted((op_count + 1) / 2);
    repeat (20) @(posedge clk);
    core_reset_check("");
    load_case("despread", 1'b0);
    wait_synced();
    start_case(op_count);
    wait_case();
    end_case();
    check_ring_registers();
    saved_op_gap = op_gap;
    saved_smp_gap = smp_gap;
    op_gap = 0;
    smp_gap = 0;

    // Codes change on the ring while the core is held in reset, and the
    // ops follow the release at once: only a reload before op_ready rises
    // gives the expected results
    for (int k = 0; k < N; k++)
      ring_write(RR_CODE_BASE + 8'(k), 32'h0);
    ring_write(RR_SCR_X_INIT, 32'h0_0001);
    ring_write(RR_SCR_Y_INIT, 32'h3_FFFF);
    wait_synced();
    set_limit(op_count);
    core_reset_assert(1'b1);
    apply_cfg();
    repeat (16) @(posedge clk);
    core_reset_release();
    wait_accepted(1);
    $display("first op after the reload accepted %0d cycles after release",
             op_accept_cycle[0] - release_cycle);
    op_gap = saved_op_gap;
    smp_gap = saved_smp_gap;
    wait_case();
    end_case();
    check_ring_registers();

    // Ring reset alone, in the middle of a basic case
    load_case("basic", 1'b0);
    start_case(op_count);
    wait_accepted((op_count + 2) / 3);
    $display("ring reset at cycle %0d: %s", cycle, link_state());
    ring_reset(16);
    wait_case();
    end_case();
    wait_synced();
    check_ring_registers();
    ring_expect(RR_BIST_FAILMAP, 32'h0);
    ring_expect(RR_BIST_CYCLES, 32'h0);
  endtask

  // BIST_CYCLES on an idle engine: found idle, gates open, March C-, flush
  localparam int BIST_IDLE_FOUND  = 1;
  localparam int BIST_IDLE_CYCLES = BIST_IDLE_FOUND + 4 + MARCH_CYCLES + 8;

  // Core cycles from the edge that takes the start write's last byte to the
  // start pulse, and from the end of the test to byte B2 of the first STATUS
  // read that shows it, each with one cycle for rounding
  function automatic int start_latency_max();
    return $rtoi($ceil(ring_period_ns / period_ns)) + 4;
  endfunction

  function automatic int done_latency_max();
    return $rtoi($ceil(16.0 * ring_period_ns / period_ns)) + 8;
  endfunction

  function automatic int core_cycles(input real from_ns, input real to_ns);
    return $rtoi((to_ns - from_ns) / period_ns + 0.5);
  endfunction

  // BIST_CYCLES against the span from the start write to done seen
  function automatic void check_bist_span(input logic [31:0] bist_cycles, input int span);
    if (int'(bist_cycles) >= span || int'(bist_cycles) < span - start_latency_max() - done_latency_max())
      fail($sformatf("BIST_CYCLES reads %0d, but %0d cycles passed from the start write to done seen",
                     bist_cycles, span));
  endfunction

  // Bit 4p + m for every PARTITION:MACRO:KIND:ADDRESS:BIT entry of +macro_fault
  function automatic logic [31:0] fault_map();
    string       list;
    logic [31:0] map;
    int          start;
    int          partition;
    int          macro;
    map = '0;
    if (!$value$plusargs("macro_fault=%s", list))
      return map;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i < list.len() && list.getc(i) != ",")
        continue;
      if ($sscanf(list.substr(start, i - 1), "%d:%d:", partition, macro) != 2 ||
          partition < 0 || partition > 7 || macro < 0 || macro > 3)
        fail($sformatf("macro_fault entry '%s' names no macro", list.substr(start, i - 1)));
      else
        map[4 * partition + macro] = 1'b1;
      start = i + 1;
    end
    return map;
  endfunction

  // The op that starts the longest Viterbi block, else the last store
  function automatic int bist_point();
    int best;
    int longest;
    best = -1;
    longest = 0;
    for (int i = 0; i < op_count; i++) begin
      if (ops_mem[i + 1][OPF_OPCODE +: 6] == OP_VITERBI && viterbi_steps(ops_mem[i + 1]) > longest) begin
        longest = viterbi_steps(ops_mem[i + 1]);
        best = i;
      end
    end
    if (best < 0)
      for (int i = 0; i < op_count; i++)
        if (ops_mem[i + 1][OPF_OPCODE +: 6] == OP_STORE)
          best = i;
    return best < 0 ? op_count / 2 : best;
  endfunction

  task automatic test_bist();
    logic [31:0] status;
    logic [31:0] data;
    real         start_time;
    real         done_time;
    real         drained_time;
    bit          busy_seen;
    int          point;
    int          span;
    int          drain;
    longint      done_cycle;
    power_on();
    load_case("k7", 1'b0);
    apply_cfg();
    wait_synced();
    point = bist_point();
    $display("BIST starts once op %0d of %0d has been accepted", point, op_count);

    // A NOP follows the chosen op and waits out the memory test
    ops_mem[point + 2] = '0;
    smp_prefix[point + 2] = smp_prefix[point + 1];
    res_prefix[point + 2] = res_prefix[point + 1];
    start_case(point + 1);
    wait_accepted(point + 1);
    repeat (16) @(posedge clk);
    @(negedge clk);
    hold_left = 400;
    ring_transfer(1'b1, 6'd0, RR_CONTROL, 32'h1, 1'b1, data);
    start_time = tx_mark_time;
    repeat (200) @(posedge clk);
    @(negedge clk);
    op_limit = point + 2;

    ring_poll(ST_BIST_DONE, ST_BIST_DONE, 700, 1'b0, status, done_time, busy_seen);
    done_cycle = cycle;
    drained_time = res_last_time;
    if (!busy_seen)
      fail("STATUS never showed bist_busy during the run");
    if ((status & (ST_BIST_BUSY | ST_BIST_FAIL | ST_CORE_READY)) !== ST_CORE_READY)
      fail($sformatf("STATUS after BIST is %h", status));
    if (res_taken != res_limit)
      fail($sformatf("BIST finished with %0d of %0d result beats taken", res_taken, res_limit));
    wait_case();
    if (op_accept_cycle[point + 1] < done_cycle - 300)
      fail($sformatf("an op was accepted at cycle %0d, during BIST (done seen at %0d)",
                     op_accept_cycle[point + 1], done_cycle));
    end_case();
    ring_expect(RR_BIST_FAILMAP, 32'h0);
    ring_read(RR_BIST_CYCLES, data);

    // The drain lasts at least until the last result beat is taken, and the
    // whole test fits between the start write and the STATUS read of done
    span = core_cycles(start_time, done_time);
    drain = core_cycles(start_time, drained_time) - start_latency_max();
    if (drain < BIST_IDLE_FOUND)
      drain = BIST_IDLE_FOUND;
    $display("FIGURE bist_traffic_cycles %0d", data);
    $display("BIST start to done seen %0d cycles, last result beat %0d cycles after the start",
             span, core_cycles(start_time, drained_time));
    if (int'(data) < BIST_IDLE_CYCLES - BIST_IDLE_FOUND + drain)
      fail($sformatf("BIST_CYCLES reads %0d, less than a test after a drain of %0d cycles",
                     data, drain));
    check_bist_span(data, span);

    // The engine works again, from undefined registers
    run_case("basic");
    check_illegal_status();
  endtask

  // Faults placed by +macro_fault must show in the fail map, and in no other bit
  task automatic test_bist_fault();
    logic [31:0] expected;
    logic [31:0] status;
    logic [31:0] data;
    real         done_time;
    bit          busy_seen;
    int          span;
    expected = fault_map();
    if (expected == 32'h0)
      abort("test bistfault needs a +macro_fault list");
    $display("BIST with faults, fail map %h expected", expected);
    power_on();
    wait_synced();

    // Start on an idle engine, polled right behind the start
    drop_stray_frames("the BIST start");
    ring_send({2'b11, 6'd0}, RR_CONTROL, 32'h1, 1'b1);
    ring_poll(ST_BIST_DONE, ST_BIST_DONE, 700, 1'b1, status, done_time, busy_seen);
    span = core_cycles(tx_mark_time, done_time);
    if (!busy_seen)
      fail("STATUS never showed bist_busy during the run");
    if ((status & (ST_BIST_BUSY | ST_BIST_DONE | ST_BIST_FAIL | ST_CORE_READY)) !==
        (ST_BIST_DONE | ST_BIST_FAIL | ST_CORE_READY))
      fail($sformatf("STATUS after BIST with faults is %h", status));
    ring_expect(RR_BIST_FAILMAP, expected);

    ring_read(RR_BIST_CYCLES, data);
    $display("FIGURE bist_cycles %0d", span);
    $display("FIGURE bist_idle_cycles %0d", data);
    if (data !== 32'(BIST_IDLE_CYCLES))
      fail($sformatf("BIST_CYCLES reads %0d after a start on an idle engine, expected %0d",
                     data, BIST_IDLE_CYCLES));
    check_bist_span(data, span);
  endtask

  task automatic test_workload();
    string  kinds   [4] = '{"cmac", "dsp", "k7", "k9"};
    string  figures [4] = '{"cmac_per_cycle", "correlations_per_cycle",
                            "k7_steps_per_cycle", "k9_steps_per_cycle"};
    longint work    [2];
    longint cycles  [2];
    real    busy_start = 0.0;
    real    busy_end   = 0.0;
    real    idle_start;
    real    idle_end;
    real    done_time;
    logic [31:0] status;
    bit     busy_seen;
    int     mark;

    op_gap = 0;
    smp_gap = 0;
    res_stall = 0;
    hold_cycles = 0;
    power_on();
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < 2; s++) begin
        if (k + s > 0)
          core_reset(24, 1'b0);
        load_case({"work_", kinds[k], s == 0 ? "_a" : "_b"}, 1'b1);
        apply_cfg();
        wait_synced();
        start_case(op_count);
        wait_case();
        mark = int'(mark_mem[1]);
        work[s] = 0;
        for (int i = mark; i < op_count; i++)
          work[s] += op_work(ops_mem[i + 1]);
        cycles[s] = res_last_cycle - op_accept_cycle[mark];
        $display("stream %s: work %0d in %0d cycles from op %0d", case_name, work[s], cycles[s], mark);
        if (k == 0 && s == 1) begin
          busy_start = op_accept_time[mark];
          busy_end = res_last_time;
        end
        end_case();
      end
      if (work[1] <= work[0] || cycles[1] <= cycles[0])
        fail($sformatf("work_%s: the long stream is not longer (work %0d, %0d; cycles %0d, %0d)",
                       kinds[k], work[0], work[1], cycles[0], cycles[1]));
      else
        $display("FIGURE %s %0.3f", figures[k], real'(work[1] - work[0]) / real'(cycles[1] - cycles[0]));
    end
    $display("FIGURE correlators_per_lane %0d", N);
    $display("FIGURE busy_start_ns %0.1f", busy_start);
    $display("FIGURE busy_end_ns %0.1f", busy_end);

    // Idle window with nothing queued
    repeat (200) @(posedge clk);
    idle_start = $realtime;
    repeat (3000) @(posedge clk);
    idle_end = $realtime;
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);

    // Memory test from an idle engine, polled right behind the start
    drop_stray_frames("the BIST start");
    ring_send({2'b11, 6'd0}, RR_CONTROL, 32'h1, 1'b1);
    ring_poll(ST_BIST_DONE, ST_BIST_DONE, 700, 1'b1, status, done_time, busy_seen);
    if ((status & (ST_BIST_BUSY | ST_BIST_FAIL)) !== 32'h0)
      fail($sformatf("STATUS after BIST is %h", status));
    $display("FIGURE bist_cycles %0d", $rtoi((done_time - tx_mark_time) / period_ns + 0.5));
    ring_expect(RR_BIST_FAILMAP, 32'h0);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  // Settings and generator seeds, defaults first
  task automatic apply_settings();
    int stall;
    seed        = 1;
    op_gap      = 20;
    smp_gap     = 20;
    res_stall   = 20;
    hold_cycles = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("op_gap=%d", op_gap));
    void'($value$plusargs("smp_gap=%d", smp_gap));
    void'($value$plusargs("res_stall=%d", res_stall));
    void'($value$plusargs("hold=%d", hold_cycles));
    if ($value$plusargs("stall=%d", stall)) begin
      op_gap = stall;
      smp_gap = stall;
      res_stall = stall;
    end
    op_random   = next_random(32'h9E37_79B9 ^ 32'(seed));
    smp_random  = next_random(32'h85EB_CA6B ^ 32'(seed));
    res_random  = next_random(32'hC2B2_AE35 ^ 32'(seed));
    ring_random = next_random(32'h27D4_EB2F ^ 32'(seed));
    alu_random  = next_random(32'h1656_67B1 ^ 32'(seed));
    $display("test %s, seed %0d, clk %0.3f ns, gaps op %0d%% smp %0d%%, res stall %0d%%",
             test_name, seed, period_ns, op_gap, smp_gap, res_stall);
  endtask

  task automatic run_test();
    case (test_name)
      "basic":     test_basic();
      "despread":  begin power_on(); run_case("despread"); end
      "k7":        test_viterbi("k7");
      "k9":        test_viterbi("k9");
      "cfgswitch": test_cfgswitch();
      "resets":    test_resets();
      "bist":      test_bist();
      "bistfault": test_bist_fault();
      "workload":  test_workload();
      "vlenrange": test_vlenrange();
      "sfcheck":   test_sfcheck();
      "mixed":     begin
                     power_on();
                     run_case("basic");
                     run_case("k9");
                     run_case("despread");
                     run_case("k7");
                     run_case("vitmix");
                   end
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // A run may list several tests, separated by commas. Each starts from its
  // own power-on with the settings and seeds of a run of its own.
  initial begin
    string tests;
    int    start;
    tests = test_name;
    void'($value$plusargs("test=%s", tests));
    start = 0;
    for (int i = 0; i <= tests.len(); i++) begin
      if (i < tests.len() && tests.getc(i) != ",")
        continue;
      test_name = tests.substr(start, i - 1);
      start = i + 1;
      apply_settings();
      run_test();
    end
    finish_run();
  end

endmodule
