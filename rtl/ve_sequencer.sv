// ----------------------------------------------------------------------------
// ve_sequencer.sv
// Issue sequencer expanding operations into partition commands
// ----------------------------------------------------------------------------

module ve_sequencer
  import ve_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        issue_hold,

  // Op queue head
  input  logic                        head_valid,
  input  logic [75:0]                 head_data,
  output logic                        head_pop,

  // Sample link head
  input  logic                        smp_valid,
  output logic                        smp_pop,
  output logic                        soft_valid,
  input  logic                        soft_ready,

  // Result buffer
  input  logic [2:0]                  res_count,
  output logic                        store_push,
  output logic [1:0]                  store_beat,
  output logic                        vit_res_allow,
  input  logic                        vit_res_taken,
  input  logic                        vit_res_last,

  // Permute network
  output logic                        perm_in_valid,
  output logic [31:0]                 perm_in_ctrl,
  output logic [6:0]                  perm_in_tag,
  input  logic                        perm_out_valid,
  input  logic [6:0]                  perm_out_tag,
  output logic                        perm_clk_en,

  // Code generator
  output logic                        code_restart,
  output logic                        code_dsp_valid,
  output logic                        code_dsp_half,
  output logic                        code_window,

  // Viterbi control
  output logic                        blk_start,
  output logic                        blk_k9,
  output logic                        blk_rate13,
  output logic [10:0]                 blk_len,
  input  logic                        blk_ready,
  input  logic                        vit_busy,
  input  logic                        vit_clk_req,
  input  logic                        bist_clk_req,

  // Write data select for the next command
  output logic                        wb_load,
  output logic                        wb_perm,

  // Partition command
  output logic                        ctl_clk_en,
  output logic [1:0]                  ctl_rd_en,
  output logic [5:0]                  ctl_rd_addr0,
  output logic [5:0]                  ctl_rd_addr1,
  output logic                        ctl_opa_en,
  output logic                        ctl_opa_bank,
  output logic                        ctl_opb_en,
  output logic                        ctl_opb_bank,
  output logic [3:0]                  ctl_exec,
  output logic                        ctl_clear,
  output logic                        ctl_conj,
  output logic [1:0]                  ctl_acc,
  output logic [5:0]                  ctl_shift,
  output logic                        ctl_dsp_last,
  output logic [2*PARTITIONS-1:0]     ctl_wr_en,
  output logic [5:0]                  ctl_wr_addr0,
  output logic [5:0]                  ctl_wr_addr1,
  output logic [1:0]                  ctl_wr_src0,
  output logic [1:0]                  ctl_wr_src1,
  output logic [3:0]                  ctl_wr_hold0,
  output logic [3:0]                  ctl_wr_hold1,

  // Status
  input  logic                        clear_illegal,
  output logic                        illegal_op,
  output logic                        engine_idle
);

  // --------------------------------------------------------------------------
  // Local constants
  // --------------------------------------------------------------------------

  localparam int         N          = CORRELATORS_PER_LANE;
  localparam int         RES_DEPTH  = 5;
  localparam logic [3:0] EDGE_EXT   = 4'(W_EXT);
  localparam logic [3:0] EDGE_ALU   = 4'(W_ALU);
  localparam logic [3:0] EDGE_ACC   = 4'(W_ACC);
  // A permute result returns through four network stages and one write-back cycle
  localparam logic [3:0] EDGE_PERM  = 4'(LAT_RD_OPR + 4 + 1 + W_EXT);
  localparam logic [3:0] FLIGHT_MAX = 4'(W_ACC + 1);

  typedef enum logic [3:0] {
    K_NOP,
    K_LOAD,
    K_STORE,
    K_CMAC,
    K_ACCRD,
    K_ALU,
    K_PERM,
    K_DSP,
    K_CORRD,
    K_VIT,
    K_FENCE
  } kind_t;

  // --------------------------------------------------------------------------
  // Current operation
  // --------------------------------------------------------------------------

  logic        cur_valid_q;
  kind_t       cur_kind_q;
  logic        cur_sub_q;
  logic        cur_same_bank_q;
  logic [6:0]  cur_reg_a_q;
  logic [6:0]  cur_reg_b_q;
  logic [6:0]  cur_reg_d_q;
  logic [5:0]  cur_left_q;
  logic        cur_phase_q;
  logic [1:0]  cur_beat_q;
  logic        cur_first_q;
  logic        cur_restart_q;
  logic        cur_dsp_q;
  logic        cur_load_q;
  logic [1:0]  cur_acc_q;
  logic [40:0] cur_field_q;

  logic [5:0]  cur_shift;
  logic        cur_clear;
  logic        cur_conj;
  logic [1:0]  cur_sf;
  logic [31:0] cur_perm;
  logic        cur_k9;
  logic        cur_rate13;
  logic [10:0] cur_vlen;

  assign cur_shift  = cur_field_q[0 +: 6];
  assign cur_clear  = cur_field_q[OPF_CLEAR - OPF_SHIFT];
  assign cur_conj   = cur_field_q[OPF_CONJ - OPF_SHIFT];
  assign cur_sf     = cur_field_q[OPF_SF - OPF_SHIFT +: 2];
  assign cur_perm   = cur_field_q[OPF_PERM - OPF_SHIFT +: 32];
  assign cur_k9     = cur_field_q[OPF_K9 - OPF_SHIFT];
  assign cur_rate13 = cur_field_q[OPF_RATE13 - OPF_SHIFT];
  assign cur_vlen   = cur_field_q[OPF_VLEN - OPF_SHIFT +: 11];

  // Head decode
  logic [5:0] head_opcode;
  kind_t      head_kind;
  logic       head_illegal;

  assign head_opcode = head_data[OPF_OPCODE +: 6];

  // A Viterbi block length outside the code's range is rejected like an illegal opcode:
  // K=7 takes 1 to 960 steps, K=9 takes 9 to 512.
  logic [10:0] head_vlen;
  logic        head_vlen_bad;

  assign head_vlen     = head_data[OPF_VLEN +: 11];
  assign head_vlen_bad = head_data[OPF_K9] ? (head_vlen < 11'd9 || head_vlen > 11'd512)
                                           : (head_vlen == 11'd0 || head_vlen > 11'd960);

  // A DESPREAD continuation, one with clear low, is rejected like an illegal opcode when its sf
  // differs from that of the stream it would continue, or when no restart (clear high) has
  // been accepted since the core reset. That stream is the one of the last accepted restart:
  // its sf is taken while the restart is the current operation, which it stays for at least
  // two cycles, so the stream is in place before any later operation can be accepted.
  logic       open_valid_q;
  logic [1:0] open_sf_q;
  logic       head_sf_bad;

  assign head_sf_bad = !head_data[OPF_CLEAR] &&
                       (!open_valid_q || head_data[OPF_SF +: 2] != open_sf_q);

  always_comb begin
    head_illegal = 1'b0;
    unique case (head_opcode)
      OP_NOP:      head_kind = K_NOP;
      OP_LOAD:     head_kind = K_LOAD;
      OP_STORE:    head_kind = K_STORE;
      OP_CMAC:     head_kind = K_CMAC;
      OP_ACCRD:    head_kind = K_ACCRD;
      OP_VADD:     head_kind = K_ALU;
      OP_VSUB:     head_kind = K_ALU;
      OP_PERM:     head_kind = K_PERM;
      OP_DESPREAD: begin
        head_kind    = head_sf_bad ? K_NOP : K_DSP;
        head_illegal = head_sf_bad;
      end
      OP_CORRD:    head_kind = K_CORRD;
      OP_VITERBI: begin
        head_kind    = head_vlen_bad ? K_NOP : K_VIT;
        head_illegal = head_vlen_bad;
      end
      OP_FENCE:    head_kind = K_FENCE;
      default: begin
        head_kind    = K_NOP;
        head_illegal = 1'b1;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Pipelines behind the command
  // --------------------------------------------------------------------------

  // Store reads in flight, then beat capture from opr_data
  logic [2:0]  store_pipe_q;
  logic [2:0]  capture_left_q;
  logic [1:0]  capture_beat_q;
  logic [2:0]  res_free;
  logic        store_clear;
  logic        opa_free;

  assign res_free    = 3'(RES_DEPTH) - res_count;
  assign store_push  = (capture_left_q != 3'd0) && (res_count != 3'(RES_DEPTH));
  assign store_beat  = capture_beat_q;
  assign store_clear = (store_pipe_q == 3'b000) && (capture_left_q == 3'd0);
  // Operand A may be reloaded only once every beat of an earlier store is sure
  // to be captured, which needs a free result entry per remaining beat.
  assign opa_free    = (store_pipe_q == 3'b000) && (capture_left_q <= res_free);

  // Permute reads in flight
  logic [3:0]  perm_pipe_q;
  logic [6:0]  perm_tag_q  [4];
  logic [31:0] perm_ctrl_q [4];
  logic [3:0]  perm_flight_q;

  assign perm_in_valid = perm_pipe_q[3];
  assign perm_in_tag   = perm_tag_q[3];
  assign perm_in_ctrl  = perm_ctrl_q[3];
  assign perm_clk_en   = reset || (perm_pipe_q[3] || perm_flight_q != 4'd0);

  // --------------------------------------------------------------------------
  // Despread stream and hold drain
  // --------------------------------------------------------------------------

  logic [5:0]  chip_count_q;
  logic [1:0]  stream_sf_q;
  logic [5:0]  stream_shift_q;
  logic [6:0]  stream_base_q;

  logic        drain_start_q;
  logic        drain_active_q;
  logic        drain_remains;
  logic [6:0]  drain_origin_q;
  logic [5:0]  drain_shift_q;
  logic [6:0]  drain_reg_q   [2];
  logic [3:0]  drain_index_q [2];
  logic [3:0]  drain_count_q [2];
  logic [1:0]  drain_want;
  logic [1:0]  drain_issue;
  logic [1:0]  hold_blocked;
  logic [1:0]  perm_slot;

  assign drain_remains = drain_count_q[0] > 4'd1 || (drain_count_q[0] == 4'd1 && !drain_issue[0]) ||
                         drain_count_q[1] > 4'd1 || (drain_count_q[1] == 4'd1 && !drain_issue[1]);
  assign perm_slot     = {perm_out_valid && perm_out_tag[0], perm_out_valid && !perm_out_tag[0]};

  // The main command yields a bank to a waiting drain even when the drain is blocked,
  // which keeps the scoreboard lookups of the drain off the issue path.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      drain_want[b]  = drain_count_q[b] != 4'd0;
      drain_issue[b] = drain_want[b] && !hold_blocked[b] && !perm_slot[b];
    end
  end

  function automatic logic in_drain(input logic [6:0] reg_number, input logic [6:0] origin, input logic active);
    logic [6:0] offset;
    offset = reg_number - origin;
    return active && (offset < 7'(N));
  endfunction

  // --------------------------------------------------------------------------
  // Viterbi blocks and soft values
  // --------------------------------------------------------------------------

  logic [3:0]  vit_pending_q;
  logic [1:0]  vit_guard_q;
  logic [10:0] soft_owed_q;
  logic        soft_inc_valid_q;
  logic [11:0] soft_inc_values_q;
  logic [11:0] block_steps;
  logic [11:0] block_values;

  assign soft_valid    = smp_valid && (soft_owed_q != 11'd0);
  assign vit_res_allow = (vit_pending_q != 4'd0) && store_clear;

  assign block_steps  = cur_k9 ? {1'b0, cur_vlen} : {1'b0, cur_vlen} + 12'(2 * TB_WINDOW_K7);
  assign block_values = cur_rate13 ? block_steps + {block_steps[10:0], 1'b0} : {block_steps[10:0], 1'b0};

  assign blk_start  = cur_valid_q && cur_kind_q == K_VIT && !issue_hold;
  assign blk_k9     = cur_k9;
  assign blk_rate13 = cur_rate13;
  assign blk_len    = cur_vlen;

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------

  logic       main_wr_en;
  logic [3:0] main_wr_edge;
  logic       sb_main_en;
  logic       a_pending;
  logic       b_pending;
  logic       d_blocked;
  logic       sb_empty;

  ve_scoreboard #(
    .EDGES (9)
  ) u_scoreboard (
    .clk          (clk),
    .reset        (reset),
    .main_want    (cur_valid_q && main_wr_en),
    .main_en      (sb_main_en),
    .main_reg     (cur_reg_d_q),
    .main_edge    (main_wr_edge),
    .hold_want    (drain_want),
    .hold_en      (drain_issue),
    .hold_addr0   (drain_reg_q[0][6:1]),
    .hold_addr1   (drain_reg_q[1][6:1]),
    .query_a      (cur_reg_a_q),
    .query_b      (cur_reg_b_q),
    .query_d      (cur_reg_d_q),
    .query_edge   (main_wr_edge),
    .a_pending    (a_pending),
    .b_pending    (b_pending),
    .d_blocked    (d_blocked),
    .hold_blocked (hold_blocked),
    .empty        (sb_empty)
  );

  // --------------------------------------------------------------------------
  // Quiet and idle
  // --------------------------------------------------------------------------

  logic [3:0] flight_q;
  logic       quiet;

  assign quiet = sb_empty && !drain_active_q && store_clear && perm_pipe_q == 4'd0 &&
                 perm_flight_q == 4'd0 && res_count == 3'd0 && vit_pending_q == 4'd0 &&
                 !vit_busy && soft_owed_q == 11'd0 && !soft_inc_valid_q && flight_q == 4'd0;

  assign engine_idle = quiet && !head_valid && !cur_valid_q;

  // --------------------------------------------------------------------------
  // Step decision
  // --------------------------------------------------------------------------

  logic       read_a;
  logic       read_b;
  logic       load_opa;
  logic       two_cycle;
  logic       exec_cycle;
  logic       need_smp;
  logic       need_order;
  logic       need_quiet;
  logic       need_drain_idle;
  logic       need_shift;
  logic       dsp_cmd;
  logic       dsp_restart;
  logic       dsp_last;
  logic [5:0] dsp_count;
  logic [1:0] dsp_sf;
  logic [5:0] dsp_shift;
  logic [6:0] dsp_base;
  logic       step_ok;
  logic       go;
  logic       step_done;
  logic       op_done;

  assign two_cycle  = cur_same_bank_q && (cur_kind_q == K_CMAC || cur_kind_q == K_ALU);
  assign exec_cycle = !two_cycle || cur_phase_q;

  // Despread chip position, restarted by the first command of a clear operation
  assign dsp_restart = cur_restart_q;
  assign dsp_count   = dsp_restart ? 6'd0 : chip_count_q;
  assign dsp_sf      = dsp_restart ? cur_sf : stream_sf_q;
  assign dsp_shift   = dsp_restart ? cur_shift : stream_shift_q;
  assign dsp_base    = dsp_restart ? cur_reg_d_q : stream_base_q;
  assign dsp_last    = dsp_count == ((6'd8 << dsp_sf) - 6'd1);

  always_comb begin
    read_a          = 1'b0;
    read_b          = 1'b0;
    load_opa        = 1'b0;
    main_wr_en      = 1'b0;
    main_wr_edge    = EDGE_EXT;
    need_smp        = 1'b0;
    need_order      = 1'b0;
    need_quiet      = 1'b0;
    need_drain_idle = 1'b0;
    need_shift      = 1'b0;
    dsp_cmd         = 1'b0;
    step_done       = 1'b1;
    unique case (cur_kind_q)
      K_LOAD: begin
        main_wr_en = 1'b1;
        need_smp   = 1'b1;
        step_done  = cur_beat_q == 2'd3;
      end
      K_STORE: begin
        read_a     = 1'b1;
        load_opa   = 1'b1;
        need_order = 1'b1;
      end
      K_CMAC, K_ALU: begin
        read_a       = 1'b1;
        read_b       = 1'b1;
        load_opa     = !cur_phase_q;
        main_wr_en   = cur_kind_q == K_ALU && exec_cycle;
        main_wr_edge = EDGE_ALU;
        step_done    = exec_cycle;
      end
      K_ACCRD: begin
        main_wr_en   = 1'b1;
        main_wr_edge = EDGE_ACC;
        need_shift   = 1'b1;
      end
      K_PERM: begin
        read_a       = 1'b1;
        load_opa     = 1'b1;
        main_wr_en   = 1'b1;
        main_wr_edge = EDGE_PERM;
      end
      K_DSP: begin
        read_a          = !cur_phase_q;
        load_opa        = !cur_phase_q;
        dsp_cmd         = 1'b1;
        need_drain_idle = dsp_last;
        step_done       = cur_phase_q;
      end
      K_CORRD: begin
        need_drain_idle = 1'b1;
      end
      K_FENCE: begin
        need_quiet = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // PERM reserves its late write edge but takes no write slot now
  logic main_slot;

  assign main_slot  = main_wr_en && cur_kind_q != K_PERM;
  assign sb_main_en = go && main_wr_en;

  always_comb begin
    step_ok = 1'b1;
    if (read_a && (a_pending || in_drain(cur_reg_a_q, drain_origin_q, drain_active_q))) begin
      step_ok = 1'b0;
    end
    if (read_b && (b_pending || in_drain(cur_reg_b_q, drain_origin_q, drain_active_q))) begin
      step_ok = 1'b0;
    end
    if (load_opa && !opa_free) begin
      step_ok = 1'b0;
    end
    if (main_wr_en && (d_blocked || in_drain(cur_reg_d_q, drain_origin_q, drain_active_q))) begin
      step_ok = 1'b0;
    end
    if (main_slot && (drain_want[cur_reg_d_q[0]] || perm_slot[cur_reg_d_q[0]])) begin
      step_ok = 1'b0;
    end
    if (need_smp && (!smp_valid || soft_owed_q != 11'd0 || soft_inc_valid_q || perm_out_valid)) begin
      step_ok = 1'b0;
    end
    if (need_order && vit_pending_q != 4'd0) begin
      step_ok = 1'b0;
    end
    if (need_quiet && !quiet) begin
      step_ok = 1'b0;
    end
    if (need_drain_idle && drain_active_q) begin
      step_ok = 1'b0;
    end
    if (need_shift && drain_want != 2'b00) begin
      step_ok = 1'b0;
    end
    if (cur_kind_q == K_VIT && !blk_ready) begin
      step_ok = 1'b0;
    end
  end

  assign go       = cur_valid_q && !issue_hold && step_ok;
  assign op_done  = step_done && (cur_left_q == 6'd0);
  assign head_pop = head_valid && (!cur_valid_q || (go && op_done));
  assign smp_pop  = (go && need_smp) || (soft_valid && soft_ready);

  // Restart, chip capture and load data follow the current operation rather than
  // its issue, which keeps the issue decision off several hundred enables. Each
  // value matters only in the cycle its command issues.
  assign code_window    = cur_dsp_q;
  assign code_dsp_valid = go && dsp_cmd;
  assign code_dsp_half  = cur_phase_q;
  assign code_restart   = cur_restart_q;

  assign wb_load = cur_load_q;
  assign wb_perm = perm_out_valid;

  // --------------------------------------------------------------------------
  // Current operation registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      cur_valid_q   <= 1'b0;
      cur_restart_q <= 1'b0;
      cur_dsp_q     <= 1'b0;
      cur_load_q    <= 1'b0;
    end else if (head_pop) begin
      cur_valid_q   <= 1'b1;
      cur_restart_q <= head_kind == K_DSP && head_data[OPF_CLEAR];
      cur_dsp_q     <= head_kind == K_DSP;
      cur_load_q    <= head_kind == K_LOAD;
    end else if (go && op_done) begin
      cur_valid_q   <= 1'b0;
      cur_restart_q <= 1'b0;
      cur_dsp_q     <= 1'b0;
      cur_load_q    <= 1'b0;
    end else if (go) begin
      cur_restart_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      cur_kind_q      <= head_kind;
      cur_sub_q       <= head_opcode == OP_VSUB;
      cur_same_bank_q <= head_data[OPF_VA] == head_data[OPF_VB];
      cur_reg_a_q     <= head_data[OPF_VA +: 7];
      cur_reg_b_q     <= head_data[OPF_VB +: 7];
      cur_reg_d_q     <= head_data[OPF_VD +: 7];
      cur_left_q      <= (head_kind == K_LOAD || head_kind == K_STORE || head_kind == K_CMAC ||
                          head_kind == K_ALU || head_kind == K_PERM || head_kind == K_DSP) ?
                         head_data[OPF_LEN +: 6] : 6'd0;
      cur_phase_q     <= 1'b0;
      cur_beat_q      <= 2'd0;
      cur_first_q     <= 1'b1;
      cur_acc_q       <= head_data[OPF_ACC +: 2];
      cur_field_q     <= head_data[75:OPF_SHIFT];
    end else if (go) begin
      if ((two_cycle || cur_kind_q == K_DSP) && !cur_phase_q) begin
        cur_phase_q <= 1'b1;
      end else begin
        cur_phase_q <= 1'b0;
      end
      if (cur_kind_q == K_LOAD) begin
        cur_beat_q <= cur_beat_q + 2'd1;
      end
      if (step_done) begin
        cur_first_q <= 1'b0;
        cur_reg_a_q <= cur_reg_a_q + 7'd1;
        cur_reg_b_q <= cur_reg_b_q + 7'd1;
        cur_reg_d_q <= cur_reg_d_q + 7'd1;
        cur_left_q  <= cur_left_q - 6'd1;
      end
    end
  end

  // Stream of the last accepted restart. Only a core reset closes it; the sf register
  // needs no reset, since it is read only while the stream is open.
  always_ff @(posedge clk) begin
    if (reset) begin
      open_valid_q <= 1'b0;
    end else if (cur_restart_q) begin
      open_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (cur_restart_q) begin
      open_sf_q <= cur_sf;
    end
  end

  // Sticky illegal opcode
  always_ff @(posedge clk) begin
    if (reset || clear_illegal) begin
      illegal_op <= 1'b0;
    end else if (head_pop && head_illegal) begin
      illegal_op <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Despread stream state
  // --------------------------------------------------------------------------

  logic drain_start;
  logic [6:0] drain_start_base;
  logic [5:0] drain_start_shift;

  assign drain_start       = go && (dsp_cmd && dsp_last || cur_kind_q == K_CORRD);
  assign drain_start_base  = (cur_kind_q == K_CORRD) ? cur_reg_d_q : dsp_base;
  assign drain_start_shift = (cur_kind_q == K_CORRD) ? cur_shift : dsp_shift;

  always_ff @(posedge clk) begin
    if (reset) begin
      chip_count_q   <= 6'd0;
      stream_sf_q    <= 2'd0;
      stream_shift_q <= 6'd0;
      stream_base_q  <= 7'd0;
    end else if (go && dsp_cmd) begin
      chip_count_q   <= dsp_last ? 6'd0 : dsp_count + 6'd1;
      stream_sf_q    <= dsp_sf;
      stream_shift_q <= dsp_shift;
      stream_base_q  <= dsp_last ? dsp_base + 7'(N) : dsp_base;
    end
  end

  // The drain takes its base while idle and starts one cycle after the symbol
  // closes, which is also the first cycle the hold registers could be read.
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_start_q  <= 1'b0;
      drain_active_q <= 1'b0;
      drain_origin_q <= 7'd0;
      drain_shift_q  <= 6'd0;
    end else begin
      drain_start_q  <= drain_start;
      drain_active_q <= drain_start || drain_start_q || drain_remains;
      if (!drain_active_q) begin
        drain_origin_q <= drain_start_base;
        drain_shift_q  <= drain_start_shift;
      end
    end
  end

  // Even results drain through the bank of the base register, odd ones through the other
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int b = 0; b < 2; b++) begin
        drain_reg_q[b]   <= 7'd0;
        drain_index_q[b] <= 4'd0;
        drain_count_q[b] <= 4'd0;
      end
    end else if (drain_start_q) begin
      for (int b = 0; b < 2; b++) begin
        if (drain_origin_q[0] == b[0]) begin
          drain_reg_q[b]   <= drain_origin_q;
          drain_index_q[b] <= 4'd0;
          drain_count_q[b] <= 4'((N + 1) / 2);
        end else begin
          drain_reg_q[b]   <= drain_origin_q + 7'd1;
          drain_index_q[b] <= 4'd1;
          drain_count_q[b] <= 4'(N / 2);
        end
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (drain_issue[b]) begin
          drain_reg_q[b]   <= drain_reg_q[b] + 7'd2;
          drain_index_q[b] <= drain_index_q[b] + 4'd2;
          drain_count_q[b] <= drain_count_q[b] - 4'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Viterbi hand-over and soft value accounting
  // --------------------------------------------------------------------------

  logic vit_handover;
  logic vit_block_done;
  logic soft_take;

  assign vit_handover   = go && cur_kind_q == K_VIT;
  assign vit_block_done = vit_res_taken && vit_res_last;
  assign soft_take      = soft_valid && soft_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      vit_pending_q <= 4'd0;
      vit_guard_q   <= 2'd0;
    end else begin
      if (vit_handover) begin
        vit_guard_q <= 2'd3;
      end else if (vit_guard_q != 2'd0) begin
        vit_guard_q <= vit_guard_q - 2'd1;
      end
      // A block with no decoded bits sends no beat, so an idle decoder settles the count
      if (!vit_busy && vit_guard_q == 2'd0 && !vit_handover) begin
        vit_pending_q <= 4'd0;
      end else if (vit_handover && !vit_block_done) begin
        vit_pending_q <= vit_pending_q + 4'd1;
      end else if (!vit_handover && vit_block_done) begin
        vit_pending_q <= vit_pending_q - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      soft_inc_valid_q <= 1'b0;
      soft_owed_q      <= 11'd0;
    end else begin
      soft_inc_valid_q <= vit_handover;
      if (soft_inc_valid_q) begin
        soft_owed_q <= soft_owed_q + 11'(soft_inc_values_q[11:4]) + 11'(soft_inc_values_q[3:0] != 4'd0)
                       - 11'(soft_take);
      end else if (soft_take) begin
        soft_owed_q <= soft_owed_q - 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (vit_handover) begin
      soft_inc_values_q <= block_values;
    end
  end

  // --------------------------------------------------------------------------
  // Store capture and permute pipelines
  // --------------------------------------------------------------------------

  logic cmd_store;
  logic cmd_perm;

  assign cmd_store = go && cur_kind_q == K_STORE;
  assign cmd_perm  = go && cur_kind_q == K_PERM;

  always_ff @(posedge clk) begin
    if (reset) begin
      store_pipe_q   <= 3'b000;
      capture_left_q <= 3'd0;
      capture_beat_q <= 2'd0;
      perm_pipe_q    <= 4'd0;
      perm_flight_q  <= 4'd0;
    end else begin
      store_pipe_q <= {store_pipe_q[1:0], cmd_store};
      if (store_pipe_q[2]) begin
        capture_left_q <= 3'd4;
        capture_beat_q <= 2'd0;
      end else if (store_push) begin
        capture_left_q <= capture_left_q - 3'd1;
        capture_beat_q <= capture_beat_q + 2'd1;
      end
      perm_pipe_q   <= {perm_pipe_q[2:0], cmd_perm};
      perm_flight_q <= {perm_flight_q[2:0], perm_pipe_q[3]};
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_perm) begin
      perm_tag_q[0]  <= cur_reg_d_q;
      perm_ctrl_q[0] <= cur_perm;
    end
    for (int s = 1; s < 4; s++) begin
      if (perm_pipe_q[s-1]) begin
        perm_tag_q[s]  <= perm_tag_q[s-1];
        perm_ctrl_q[s] <= perm_ctrl_q[s-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Command registers
  // --------------------------------------------------------------------------

  logic [1:0]                        rd_en;
  logic [5:0]                        rd_addr [2];
  logic [1:0]                        wr_en;
  logic [PARTITIONS-1:0]             wr_parts [2];
  logic [5:0]                        wr_addr [2];
  logic [1:0]                        wr_src  [2];
  logic [3:0]                        wr_hold [2];
  logic [3:0]                        exec;
  logic [PARTITIONS-1:0]             load_parts;

  // A load beat b writes partitions 2b and 2b+1
  always_comb begin
    load_parts = '0;
    load_parts[2*cur_beat_q]     = 1'b1;
    load_parts[2*cur_beat_q + 1] = 1'b1;
  end

  always_comb begin
    rd_en      = 2'b00;
    rd_addr[0] = cur_reg_a_q[6:1];
    rd_addr[1] = cur_reg_a_q[6:1];
    if (read_b && (!two_cycle || cur_phase_q)) begin
      rd_addr[cur_reg_b_q[0]] = cur_reg_b_q[6:1];
    end
    if (go && read_a && (!two_cycle || !cur_phase_q)) begin
      rd_en[cur_reg_a_q[0]] = 1'b1;
    end
    if (go && read_b && (!two_cycle || cur_phase_q)) begin
      rd_en[cur_reg_b_q[0]] = 1'b1;
    end

    exec = EX_NONE;
    if (go) begin
      unique case (cur_kind_q)
        K_CMAC:  exec = exec_cycle ? EX_MAC : EX_NONE;
        K_ALU:   exec = exec_cycle ? (cur_sub_q ? EX_SUB : EX_ADD) : EX_NONE;
        K_ACCRD: exec = EX_ACCRD;
        K_DSP:   exec = cur_phase_q ? EX_DSP1 : EX_DSP0;
        K_CORRD: exec = EX_CORRD;
        default: exec = EX_NONE;
      endcase
    end

    for (int b = 0; b < 2; b++) begin
      wr_en[b]    = 1'b0;
      wr_parts[b] = '1;
      wr_addr[b]  = drain_reg_q[b][6:1];
      wr_src[b]   = WR_HOLD;
      wr_hold[b]  = drain_index_q[b];
      if (perm_slot[b]) begin
        wr_en[b]   = 1'b1;
        wr_addr[b] = perm_out_tag[6:1];
        wr_src[b]  = WR_EXT;
      end else if (drain_want[b]) begin
        wr_en[b] = drain_issue[b];
      end else if (main_slot && cur_reg_d_q[0] == b[0]) begin
        wr_en[b]    = go;
        wr_addr[b]  = cur_reg_d_q[6:1];
        wr_src[b]   = (cur_kind_q == K_LOAD) ? WR_EXT : (cur_kind_q == K_ACCRD) ? WR_ACC : WR_ALU;
        wr_parts[b] = (cur_kind_q == K_LOAD) ? load_parts : '1;
      end
    end
  end

  logic cmd_any;
  logic cmd_fields;

  assign cmd_any    = (go && cur_kind_q != K_NOP && cur_kind_q != K_FENCE && cur_kind_q != K_VIT) ||
                      drain_issue != 2'b00 || perm_out_valid;
  assign cmd_fields = cur_valid_q || drain_want != 2'b00 || perm_out_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      ctl_rd_en    <= 2'b00;
      ctl_opa_en   <= 1'b0;
      ctl_opb_en   <= 1'b0;
      ctl_exec     <= EX_NONE;
      ctl_dsp_last <= 1'b0;
      ctl_wr_en    <= '0;
    end else begin
      ctl_rd_en    <= rd_en;
      ctl_opa_en   <= go && load_opa;
      ctl_opb_en   <= go && read_b && exec_cycle;
      ctl_exec     <= exec;
      ctl_dsp_last <= go && dsp_cmd && dsp_last;
      for (int p = 0; p < PARTITIONS; p++) begin
        ctl_wr_en[2*p]     <= wr_en[0] && wr_parts[0][p];
        ctl_wr_en[2*p + 1] <= wr_en[1] && wr_parts[1][p];
      end
    end
  end

  // Fields are qualified by the enables above and change only while work is pending
  always_ff @(posedge clk) begin
    if (reset) begin
      ctl_rd_addr0 <= 6'd0;
      ctl_rd_addr1 <= 6'd0;
      ctl_opa_bank <= 1'b0;
      ctl_opb_bank <= 1'b0;
      ctl_clear    <= 1'b0;
      ctl_conj     <= 1'b0;
      ctl_acc      <= 2'd0;
      ctl_shift    <= 6'd0;
      ctl_wr_addr0 <= 6'd0;
      ctl_wr_addr1 <= 6'd0;
      ctl_wr_src0  <= WR_EXT;
      ctl_wr_src1  <= WR_EXT;
      ctl_wr_hold0 <= 4'd0;
      ctl_wr_hold1 <= 4'd0;
    end else if (cmd_fields) begin
      ctl_rd_addr0 <= rd_addr[0];
      ctl_rd_addr1 <= rd_addr[1];
      ctl_opa_bank <= cur_reg_a_q[0];
      ctl_opb_bank <= cur_reg_b_q[0];
      ctl_clear    <= (cur_kind_q == K_DSP) ? dsp_restart : cur_first_q && cur_clear;
      ctl_conj     <= cur_conj;
      ctl_acc      <= cur_acc_q;
      ctl_shift    <= (drain_issue != 2'b00) ? drain_shift_q : cur_shift;
      ctl_wr_addr0 <= wr_addr[0];
      ctl_wr_addr1 <= wr_addr[1];
      ctl_wr_src0  <= wr_src[0];
      ctl_wr_src1  <= wr_src[1];
      ctl_wr_hold0 <= wr_hold[0];
      ctl_wr_hold1 <= wr_hold[1];
    end
  end

  // --------------------------------------------------------------------------
  // Partition clock enable and command flight
  // --------------------------------------------------------------------------

  logic [3:0] clk_hold_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      clk_hold_q <= 4'd0;
      flight_q   <= 4'd0;
    end else begin
      if (cmd_any || vit_clk_req || bist_clk_req) begin
        clk_hold_q <= 4'(LAT_DRAIN);
      end else if (clk_hold_q != 4'd0) begin
        clk_hold_q <= clk_hold_q - 4'd1;
      end
      if (cmd_any) begin
        flight_q <= FLIGHT_MAX;
      end else if (flight_q != 4'd0) begin
        flight_q <= flight_q - 4'd1;
      end
    end
  end

  assign ctl_clk_en = clk_hold_q != 4'd0 || vit_clk_req || bist_clk_req;

endmodule
