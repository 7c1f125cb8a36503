// ----------------------------------------------------------------------------
// lane_pair.sv
// Lane-pair partition: two lanes, correlators, ACS units
// ----------------------------------------------------------------------------

module lane_pair
  import ve_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      test_mode,
  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LP_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LP_SCAN_CHAINS-1:0] scan_out,

  // Issue bundle
  input  logic [2:0]                ctl_part_id,
  input  logic                      ctl_clk_en,
  input  logic [1:0]                ctl_rd_en,
  input  logic [5:0]                ctl_rd_addr0,
  input  logic [5:0]                ctl_rd_addr1,
  input  logic                      ctl_opa_en,
  input  logic                      ctl_opa_bank,
  input  logic                      ctl_opb_en,
  input  logic                      ctl_opb_bank,
  input  logic [3:0]                ctl_exec,
  input  logic                      ctl_clear,
  input  logic                      ctl_conj,
  input  logic [1:0]                ctl_acc,
  input  logic [5:0]                ctl_shift,
  input  logic                      ctl_dsp_last,
  input  logic [1:0]                ctl_wr_en,
  input  logic [5:0]                ctl_wr_addr0,
  input  logic [5:0]                ctl_wr_addr1,
  input  logic [1:0]                ctl_wr_src0,
  input  logic [1:0]                ctl_wr_src1,
  input  logic [3:0]                ctl_wr_hold0,
  input  logic [3:0]                ctl_wr_hold1,
  input  logic                      ctl_acs_en,
  input  logic                      ctl_acs_init,
  input  logic                      ctl_acs_k9,
  input  logic                      ctl_acs_rate13,
  input  logic [1:0]                ctl_acs_slot,
  input  logic                      ctl_sv_wr_en,
  input  logic [8:0]                ctl_sv_wr_addr,

  // Operands and write-back
  input  logic [63:0]               wb_data,
  output logic [63:0]               opr_data,

  // Code chips
  input  logic [3:0]                chip_scr,
  input  logic [CHIP_OVSF_BITS-1:0] chip_ovsf,

  // Trellis
  input  logic [63:0]               bm_data,
  output logic [95:0]               pm_out,
  input  logic [95:0]               pm_in_a,
  input  logic [95:0]               pm_in_b,

  // Survivor read-out
  input  logic                      sv_rd_en,
  input  logic [8:0]                sv_addr,
  output logic [31:0]               sv_data,

  // Memory test
  input  logic                      bist_en,
  input  logic                      bist_rf_en,
  input  logic                      bist_rf_we,
  input  logic [5:0]                bist_rf_addr,
  input  logic                      bist_ram_en,
  input  logic                      bist_ram_we,
  input  logic [7:0]                bist_ram_addr,
  input  logic                      bist_data,
  input  logic                      bist_clear,
  output logic [3:0]                bist_fail
);

  localparam int N = CORRELATORS_PER_LANE;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic root_clk;
  logic reset_open;

  lp_clocking u_clocking (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .clk_en     (ctl_clk_en),
    .root_clk   (root_clk),
    .reset_open (reset_open)
  );

  // Chains are stitched in layout, so scan_in is left open here
  assign scan_out = '0;

  // ==========================================================================
  // Input registers
  // ==========================================================================
  // A suffix _sN marks the command of cycle C as it stands during C+N
  logic [1:0]                rd_en_s1;
  logic [5:0]                rd_addr0_s1;
  logic [5:0]                rd_addr1_s1;
  logic                      opa_en_s1;
  logic                      opa_bank_s1;
  logic                      opb_en_s1;
  logic                      opb_bank_s1;
  logic [3:0]                exec_s1;
  logic                      clear_s1;
  logic                      conj_s1;
  logic [1:0]                acc_s1;
  logic [5:0]                shift_s1;
  logic                      dsp_last_s1;
  logic [1:0]                wr_en_s1;
  logic [5:0]                wr_addr0_s1;
  logic [5:0]                wr_addr1_s1;
  logic [1:0]                wr_src0_s1;
  logic [1:0]                wr_src1_s1;
  logic [3:0]                wr_hold0_s1;
  logic [3:0]                wr_hold1_s1;
  logic [63:0]               wb_data_s1;
  logic [3:0]                chip_scr_s1;
  logic [CHIP_OVSF_BITS-1:0] chip_ovsf_s1;
  logic                      acs_en_s1;
  logic                      acs_init_s1;
  logic                      acs_k9_s1;
  logic                      acs_rate13_s1;
  logic [1:0]                acs_slot_s1;
  logic [31:0]               acs_slice_s1;
  logic [63:0]               bm_data_s1;
  logic                      sv_wr_en_s1;
  logic [8:0]                sv_wr_addr_s1;
  logic                      sv_rd_en_s1;
  logic [8:0]                sv_addr_s1;
  logic                      bist_rf_en_s1;
  logic                      bist_rf_we_s1;
  logic [5:0]                bist_rf_addr_s1;
  logic                      bist_ram_en_s1;
  logic                      bist_ram_we_s1;
  logic [7:0]                bist_ram_addr_s1;
  logic                      bist_data_s1;
  logic                      bist_clear_s1;

  // Enables and codes. The one-hot slice select is held in eight copies, one
  // per metric of pm_out, so that each copy drives only twelve gates of the
  // exchange source path. Synthesis must keep the copies.
  always_ff @(posedge root_clk) begin
    if (reset) begin
      rd_en_s1       <= '0;
      opa_en_s1      <= 1'b0;
      opb_en_s1      <= 1'b0;
      exec_s1        <= EX_NONE;
      wr_en_s1       <= '0;
      acs_en_s1      <= 1'b0;
      acs_slice_s1   <= {8{4'b0001}};
      sv_wr_en_s1    <= 1'b0;
      sv_rd_en_s1    <= 1'b0;
      bist_rf_en_s1  <= 1'b0;
      bist_ram_en_s1 <= 1'b0;
      bist_clear_s1  <= 1'b0;
    end else begin
      rd_en_s1       <= ctl_rd_en;
      opa_en_s1      <= ctl_opa_en;
      opb_en_s1      <= ctl_opb_en;
      exec_s1        <= ctl_exec;
      wr_en_s1       <= ctl_wr_en;
      acs_en_s1      <= ctl_acs_en;
      acs_slice_s1   <= {8{ctl_acs_k9 ? 4'(1 << ctl_acs_slot) : 4'b0001}};
      sv_wr_en_s1    <= ctl_sv_wr_en;
      sv_rd_en_s1    <= sv_rd_en;
      bist_rf_en_s1  <= bist_rf_en;
      bist_ram_en_s1 <= bist_ram_en;
      bist_clear_s1  <= bist_clear;
    end
  end

  // Fields and data
  always_ff @(posedge root_clk) begin
    rd_addr0_s1      <= ctl_rd_addr0;
    rd_addr1_s1      <= ctl_rd_addr1;
    opa_bank_s1      <= ctl_opa_bank;
    opb_bank_s1      <= ctl_opb_bank;
    clear_s1         <= ctl_clear;
    conj_s1          <= ctl_conj;
    acc_s1           <= ctl_acc;
    shift_s1         <= ctl_shift;
    dsp_last_s1      <= ctl_dsp_last;
    wr_addr0_s1      <= ctl_wr_addr0;
    wr_addr1_s1      <= ctl_wr_addr1;
    wr_src0_s1       <= ctl_wr_src0;
    wr_src1_s1       <= ctl_wr_src1;
    wr_hold0_s1      <= ctl_wr_hold0;
    wr_hold1_s1      <= ctl_wr_hold1;
    wb_data_s1       <= wb_data;
    chip_scr_s1      <= chip_scr;
    chip_ovsf_s1     <= chip_ovsf;
    acs_init_s1      <= ctl_acs_init;
    acs_k9_s1        <= ctl_acs_k9;
    acs_rate13_s1    <= ctl_acs_rate13;
    acs_slot_s1      <= ctl_acs_slot;
    bm_data_s1       <= bm_data;
    sv_wr_addr_s1    <= ctl_sv_wr_addr;
    sv_addr_s1       <= sv_addr;
    bist_rf_we_s1    <= bist_rf_we;
    bist_rf_addr_s1  <= bist_rf_addr;
    bist_ram_we_s1   <= bist_ram_we;
    bist_ram_addr_s1 <= bist_ram_addr;
    bist_data_s1     <= bist_data;
  end

  // ==========================================================================
  // Execute pipeline
  // ==========================================================================
  logic [3:0]                exec_s2;
  logic                      clear_s2;
  logic                      conj_s2;
  logic [1:0]                acc_s2;
  logic [5:0]                shift_s2;
  logic                      dsp_last_s2;
  logic [CHIP_OVSF_BITS-1:0] chips_s2;

  // Scrambling chip {Q, I} turned by j^rotation
  function automatic logic [1:0] rotate_chip(input logic [1:0] chip, input logic [1:0] rotation);
    case (rotation)
      2'd0:    rotate_chip = chip;
      2'd1:    rotate_chip = {chip[0], ~chip[1]};
      2'd2:    rotate_chip = ~chip;
      default: rotate_chip = {~chip[0], chip[1]};
    endcase
  endfunction

  always_ff @(posedge root_clk) begin
    if (reset) begin
      exec_s2 <= EX_NONE;
    end else begin
      exec_s2 <= exec_s1;
    end
  end

  always_ff @(posedge root_clk) begin
    clear_s2    <= clear_s1;
    conj_s2     <= conj_s1;
    acc_s2      <= acc_s1;
    shift_s2    <= shift_s1;
    dsp_last_s2 <= dsp_last_s1;
    for (int lane = 0; lane < 2; lane++) begin
      for (int k = 0; k < N; k++) begin
        chips_s2[2*(lane*N+k) +: 2] <= rotate_chip(chip_scr_s1[2*lane +: 2],
                                                   chip_ovsf_s1[2*(lane*N+k) +: 2]);
      end
    end
  end

  // Stage 3, decoded
  logic                      mac_s3;
  logic                      alu_s3;
  logic                      accrd_s3;
  logic                      subtract_s3;
  logic                      dsp_s3;
  logic                      dsp_upper_s3;
  logic                      corrd_s3;
  logic                      clear_s3;
  logic                      conj_s3;
  logic [1:0]                acc_s3;
  logic [5:0]                shift_s3;
  logic                      dsp_last_s3;
  logic [CHIP_OVSF_BITS-1:0] chips_s3;

  always_ff @(posedge root_clk) begin
    if (reset) begin
      mac_s3   <= 1'b0;
      alu_s3   <= 1'b0;
      accrd_s3 <= 1'b0;
      dsp_s3   <= 1'b0;
      corrd_s3 <= 1'b0;
    end else begin
      mac_s3   <= exec_s2 == EX_MAC;
      alu_s3   <= exec_s2 == EX_ADD || exec_s2 == EX_SUB;
      accrd_s3 <= exec_s2 == EX_ACCRD;
      dsp_s3   <= exec_s2 == EX_DSP0 || exec_s2 == EX_DSP1;
      corrd_s3 <= exec_s2 == EX_CORRD;
    end
  end

  // Chips are zero outside a chip command, so a close adds nothing to the sums
  always_ff @(posedge root_clk) begin
    subtract_s3  <= exec_s2 == EX_SUB;
    dsp_upper_s3 <= exec_s2 == EX_DSP1;
    clear_s3     <= clear_s2;
    conj_s3      <= conj_s2;
    acc_s3       <= acc_s2;
    shift_s3     <= shift_s2;
    dsp_last_s3  <= dsp_last_s2;
    chips_s3     <= (exec_s2 == EX_DSP0 || exec_s2 == EX_DSP1) ? chips_s2 : '0;
  end

  // Stages 4 to 6, multiply-accumulate and read-out
  logic       mac_s4;
  logic       mac_s5;
  logic       accrd_s4;
  logic       accrd_s5;
  logic       accrd_s6;
  logic       conj_s4;
  logic       clear_s4;
  logic       clear_s5;
  logic [1:0] acc_s4;
  logic [1:0] acc_s5;
  logic [5:0] shift_s4;
  logic [5:0] shift_s5;

  always_ff @(posedge root_clk) begin
    if (reset) begin
      mac_s4   <= 1'b0;
      mac_s5   <= 1'b0;
      accrd_s4 <= 1'b0;
      accrd_s5 <= 1'b0;
      accrd_s6 <= 1'b0;
    end else begin
      mac_s4   <= mac_s3;
      mac_s5   <= mac_s4;
      accrd_s4 <= accrd_s3;
      accrd_s5 <= accrd_s4;
      accrd_s6 <= accrd_s5;
    end
  end

  always_ff @(posedge root_clk) begin
    conj_s4  <= conj_s3;
    clear_s4 <= clear_s3;
    clear_s5 <= clear_s4;
    acc_s4   <= acc_s3;
    acc_s5   <= acc_s4;
    shift_s4 <= shift_s3;
    shift_s5 <= shift_s4;
  end

  logic mac_active;

  assign mac_active = mac_s3 | mac_s4 | mac_s5 | accrd_s5 | accrd_s6;

  // ==========================================================================
  // Register banks and operands
  // ==========================================================================
  logic [63:0] operand_a;
  logic [63:0] operand_b;
  logic [63:0] alu_data;
  logic [63:0] acc_data;
  logic [63:0] hold_data0;
  logic [63:0] hold_data1;
  logic [1:0]  hold_read_s2;
  logic [3:0]  hold_index0_s2;
  logic [3:0]  hold_index1_s2;

  // The memory-test fields are registered at the boundary like the issue
  // bundle. bist_en is not: it comes straight from the controller's register
  // so that case analysis on the port reaches the macro input muxes.
  lp_register_bank u_register_bank (
    .clk              (root_clk),
    .reset            (reset),
    .reset_open       (reset_open),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .read_en_s1       (rd_en_s1),
    .read_addr0_s1    (rd_addr0_s1),
    .read_addr1_s1    (rd_addr1_s1),
    .opa_en_s1        (opa_en_s1),
    .opa_bank_s1      (opa_bank_s1),
    .opb_en_s1        (opb_en_s1),
    .opb_bank_s1      (opb_bank_s1),
    .operand_a        (operand_a),
    .operand_b        (operand_b),
    .write_en_s1      (wr_en_s1),
    .write_addr0_s1   (wr_addr0_s1),
    .write_addr1_s1   (wr_addr1_s1),
    .write_source0_s1 (wr_src0_s1),
    .write_source1_s1 (wr_src1_s1),
    .write_hold0_s1   (wr_hold0_s1),
    .write_hold1_s1   (wr_hold1_s1),
    .external_data    (wb_data_s1),
    .alu_data         (alu_data),
    .acc_data         (acc_data),
    .hold_data0       (hold_data0),
    .hold_data1       (hold_data1),
    .hold_read_s2     (hold_read_s2),
    .hold_index0_s2   (hold_index0_s2),
    .hold_index1_s2   (hold_index1_s2),
    .bist_en          (bist_en),
    .bist_op_en       (bist_rf_en_s1),
    .bist_we          (bist_rf_we_s1),
    .bist_addr        (bist_rf_addr_s1),
    .bist_data        (bist_data_s1),
    .bist_clear       (bist_clear_s1),
    .bist_fail        (bist_fail[1:0])
  );

  assign opr_data = operand_a;

  // ==========================================================================
  // Lanes
  // ==========================================================================
  logic alu_clk;

  clock_gate u_alu_gate (
    .clk     (root_clk),
    .en      (alu_s3 | reset_open),
    .test_en (scan_en),
    .gclk    (alu_clk)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    lp_mac_lane u_mac (
      .clk           (root_clk),
      .reset         (reset),
      .reset_open    (reset_open),
      .scan_en       (scan_en),
      .active        (mac_active),
      .operand_a     (operand_a[32*lane +: 32]),
      .operand_b     (operand_b[32*lane +: 32]),
      .conj_s4       (conj_s4),
      .accumulate_s5 (mac_s5),
      .clear_s5      (clear_s5),
      .acc_s5        (acc_s5),
      .shift_s5      (shift_s5),
      .read_data     (acc_data[32*lane +: 32])
    );

    lp_lane_alu u_alu (
      .clk       (alu_clk),
      .operand_a (operand_a[32*lane +: 32]),
      .operand_b (operand_b[32*lane +: 32]),
      .subtract  (subtract_s3),
      .result    (alu_data[32*lane +: 32])
    );
  end

  // ==========================================================================
  // Correlators
  // ==========================================================================
  lp_correlator_bank u_correlator_bank (
    .clk            (root_clk),
    .reset          (reset),
    .reset_open     (reset_open),
    .scan_en        (scan_en),
    .hold_read_s2   (|hold_read_s2),
    .chip_valid_s3  (dsp_s3),
    .upper_half_s3  (dsp_upper_s3),
    .clear_s3       (clear_s3),
    .last_s3        (dsp_last_s3),
    .close_s3       (corrd_s3),
    .chips_s3       (chips_s3),
    .operand_a      (operand_a),
    .shift_s2       (shift_s2),
    .hold_index0_s2 (hold_index0_s2),
    .hold_index1_s2 (hold_index1_s2),
    .hold_data0     (hold_data0),
    .hold_data1     (hold_data1)
  );

  // ==========================================================================
  // Trellis
  // ==========================================================================
  logic [31:0] packed_decisions;

  lp_acs_array u_acs_array (
    .clk               (root_clk),
    .reset             (reset),
    .reset_open        (reset_open),
    .scan_en           (scan_en),
    .part_id           (ctl_part_id),
    .enable_s1         (acs_en_s1),
    .init_s1           (acs_init_s1),
    .k9_s1             (acs_k9_s1),
    .rate13_s1         (acs_rate13_s1),
    .slot_s1           (acs_slot_s1),
    .slice_s1          (acs_slice_s1),
    .branch_metrics_s1 (bm_data_s1),
    .pm_in_a           (pm_in_a),
    .pm_in_b           (pm_in_b),
    .pm_out            (pm_out),
    .packed_decisions  (packed_decisions)
  );

  lp_survivor_store u_survivor_store (
    .clk           (root_clk),
    .reset         (reset),
    .reset_open    (reset_open),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .write_en_s1   (sv_wr_en_s1),
    .write_addr_s1 (sv_wr_addr_s1),
    .write_data    (packed_decisions),
    .read_en_s1    (sv_rd_en_s1),
    .read_addr_s1  (sv_addr_s1),
    .read_data     (sv_data),
    .bist_en       (bist_en),
    .bist_op_en    (bist_ram_en_s1),
    .bist_we       (bist_ram_we_s1),
    .bist_addr     (bist_ram_addr_s1),
    .bist_data     (bist_data_s1),
    .bist_clear    (bist_clear_s1),
    .bist_fail     (bist_fail[3:2])
  );

endmodule
