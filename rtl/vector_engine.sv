// ----------------------------------------------------------------------------
// vector_engine.sv
// Complex vector engine top level
// ----------------------------------------------------------------------------

module vector_engine
  import ve_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,

  // Operation link
  input  logic                     op_valid,
  output logic                     op_ready,
  input  logic [95:0]              op_data,

  // Sample link
  input  logic                     smp_valid,
  output logic                     smp_ready,
  input  logic [127:0]             smp_data,

  // Result link
  output logic                     res_valid,
  input  logic                     res_ready,
  output logic [127:0]             res_data,

  // Configuration ring
  input  logic [7:0]               ring_in,
  output logic [7:0]               ring_out,

  // Test
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [VE_SCAN_PORTS-1:0] scan_in,
  output logic [VE_SCAN_PORTS-1:0] scan_out
);

  localparam int N            = CORRELATORS_PER_LANE;
  localparam int TOP_SCAN_LSB = PARTITIONS * LP_SCAN_CHAINS;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic                  core_rst_n_sync;
  logic                  ring_rst_n_sync;
  logic                  ring_rst_n_core;
  logic                  core_reset;
  logic                  ring_reset;
  logic                  ring_pin_reset;
  logic [PARTITIONS-1:0] part_reset_q;

  sync_2ff u_core_reset_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (rst_n),
    .q     (core_rst_n_sync)
  );

  sync_2ff u_ring_reset_sync (
    .clk   (ring_clk),
    .reset (1'b0),
    .d     (ring_rst_n),
    .q     (ring_rst_n_sync)
  );

  // Ring reset pin on clk, for the core ends of the ring handshakes
  sync_2ff u_ring_pin_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (ring_rst_n),
    .q     (ring_rst_n_core)
  );

  assign core_reset     = !core_rst_n_sync;
  assign ring_reset     = !ring_rst_n_sync;
  assign ring_pin_reset = !ring_rst_n_core;

  // One flop per partition keeps the reset tree local to each partition
  always_ff @(posedge clk) begin
    part_reset_q <= {PARTITIONS{core_reset}};
  end

  // ==========================================================================
  // Configuration ring and memory test
  // ==========================================================================

  logic                 cfg_valid;
  logic [17:0]          cfg_scr_x;
  logic [17:0]          cfg_scr_y;
  logic [11*N-1:0]      cfg_code;
  logic                 bist_start;
  logic                 clear_illegal;
  logic                 illegal_op;
  logic                 engine_idle;

  logic                 hold_ops;
  logic                 bist_en;
  logic                 bist_rf_en;
  logic                 bist_rf_we;
  logic [5:0]           bist_rf_addr;
  logic                 bist_ram_en;
  logic                 bist_ram_we;
  logic [7:0]           bist_ram_addr;
  logic                 bist_data;
  logic                 bist_clear;
  logic [31:0]          bist_fail_map;
  logic                 bist_busy;
  logic                 bist_done;
  logic                 bist_fail;
  logic [31:0]          bist_failmap_q;
  logic [31:0]          bist_cycles_q;
  logic                 bist_clk_req;

  ring_if u_ring (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .clk             (clk),
    .core_reset      (core_reset),
    .ring_pin_reset  (ring_pin_reset),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .cfg_valid       (cfg_valid),
    .cfg_scr_x       (cfg_scr_x),
    .cfg_scr_y       (cfg_scr_y),
    .cfg_code        (cfg_code),
    .bist_start      (bist_start),
    .clear_illegal   (clear_illegal),
    .st_bist_busy    (bist_busy),
    .st_bist_done    (bist_done),
    .st_bist_fail    (bist_fail),
    .st_illegal_op   (illegal_op),
    .st_bist_failmap (bist_failmap_q),
    .st_bist_cycles  (bist_cycles_q)
  );

  bist_ctrl u_bist (
    .clk         (clk),
    .reset       (core_reset),
    .start       (bist_start),
    .engine_idle (engine_idle),
    .hold_ops    (hold_ops),
    .bist_en     (bist_en),
    .rf_en       (bist_rf_en),
    .rf_we       (bist_rf_we),
    .rf_addr     (bist_rf_addr),
    .ram_en      (bist_ram_en),
    .ram_we      (bist_ram_we),
    .ram_addr    (bist_ram_addr),
    .data        (bist_data),
    .clear       (bist_clear),
    .fail_map    (bist_fail_map),
    .busy        (bist_busy),
    .done        (bist_done),
    .fail        (bist_fail),
    .failmap_q   (bist_failmap_q),
    .cycles_q    (bist_cycles_q),
    .clk_en_req  (bist_clk_req)
  );

  // ==========================================================================
  // Link buffers
  // ==========================================================================

  logic         op_accept;
  logic         op_queue_ready;
  logic         head_valid;
  logic [75:0]  head_data;
  logic         head_pop;

  logic         smp_accept;
  logic         smp_buffer_ready;
  logic         smp_head_valid;
  logic [127:0] smp_head_data;
  logic         smp_pop;

  // Reserved operation bits and the input buffer levels are not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [95:76] op_reserved;
  logic [2:0]   op_count;
  logic [1:0]   smp_count;
  /* verilator lint_on UNUSEDSIGNAL */

  logic         res_push;
  logic         res_buffer_ready;
  logic [127:0] res_push_data;
  logic         res_head_valid;
  logic [2:0]   res_count;

  assign op_reserved = op_data[95:76];

  assign op_accept  = cfg_valid && !hold_ops && !core_reset;
  assign op_ready   = op_queue_ready && op_accept;
  assign smp_accept = !core_reset;
  assign smp_ready  = smp_buffer_ready && smp_accept;
  assign res_valid  = res_head_valid && !core_reset;

  ve_link_buffer #(
    .WIDTH      (76),
    .DEPTH      (4),
    .LATE_INPUT (1'b1),
    .OUTPUT_REG (1'b0)
  ) u_op_queue (
    .clk       (clk),
    .reset     (core_reset),
    .in_valid  (op_valid && op_accept),
    .in_ready  (op_queue_ready),
    .in_data   (op_data[75:0]),
    .out_valid (head_valid),
    .out_ready (head_pop),
    .out_data  (head_data),
    .count     (op_count)
  );

  ve_link_buffer #(
    .WIDTH      (128),
    .DEPTH      (2),
    .LATE_INPUT (1'b1),
    .OUTPUT_REG (1'b0)
  ) u_smp_buffer (
    .clk       (clk),
    .reset     (core_reset),
    .in_valid  (smp_valid && smp_accept),
    .in_ready  (smp_buffer_ready),
    .in_data   (smp_data),
    .out_valid (smp_head_valid),
    .out_ready (smp_pop),
    .out_data  (smp_head_data),
    .count     (smp_count)
  );

  // Result buffer clock
  logic res_gclk;

  clock_gate u_res_gate (
    .clk     (clk),
    .en      (core_reset || res_push || res_count != 3'd0),
    .test_en (scan_en),
    .gclk    (res_gclk)
  );

  ve_link_buffer #(
    .WIDTH      (128),
    .DEPTH      (5),
    .LATE_INPUT (1'b0),
    .OUTPUT_REG (1'b1)
  ) u_res_buffer (
    .clk       (res_gclk),
    .reset     (core_reset),
    .in_valid  (res_push),
    .in_ready  (res_buffer_ready),
    .in_data   (res_push_data),
    .out_valid (res_head_valid),
    .out_ready (res_ready),
    .out_data  (res_data),
    .count     (res_count)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic                       soft_valid;
  logic                       soft_ready;
  logic                       store_push;
  logic [1:0]                 store_beat;
  logic                       vit_res_allow;
  logic                       vit_res_valid;
  logic                       vit_res_ready;
  logic [127:0]               vit_res_data;
  logic                       vit_res_last;
  logic                       perm_in_valid;
  logic [31:0]                perm_in_ctrl;
  logic [6:0]                 perm_in_tag;
  logic                       perm_out_valid;
  logic [511:0]               perm_out_data;
  logic [6:0]                 perm_out_tag;
  logic                       perm_clk_en;
  logic                       code_restart;
  logic                       code_dsp_valid;
  logic                       code_dsp_half;
  logic                       code_window;
  logic                       blk_start;
  logic                       blk_k9;
  logic                       blk_rate13;
  logic [10:0]                blk_len;
  logic                       blk_ready;
  logic                       vit_busy;
  logic                       vit_clk_req;
  logic                       wb_load;
  logic                       wb_perm;

  logic                       ctl_clk_en;
  logic [1:0]                 ctl_rd_en;
  logic [5:0]                 ctl_rd_addr0;
  logic [5:0]                 ctl_rd_addr1;
  logic                       ctl_opa_en;
  logic                       ctl_opa_bank;
  logic                       ctl_opb_en;
  logic                       ctl_opb_bank;
  logic [3:0]                 ctl_exec;
  logic                       ctl_clear;
  logic                       ctl_conj;
  logic [1:0]                 ctl_acc;
  logic [5:0]                 ctl_shift;
  logic                       ctl_dsp_last;
  logic [2*PARTITIONS-1:0]    ctl_wr_en;
  logic [5:0]                 ctl_wr_addr0;
  logic [5:0]                 ctl_wr_addr1;
  logic [1:0]                 ctl_wr_src0;
  logic [1:0]                 ctl_wr_src1;
  logic [3:0]                 ctl_wr_hold0;
  logic [3:0]                 ctl_wr_hold1;

  ve_sequencer u_sequencer (
    .clk            (clk),
    .reset          (core_reset),
    .issue_hold     (bist_en),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_pop       (head_pop),
    .smp_valid      (smp_head_valid),
    .smp_pop        (smp_pop),
    .soft_valid     (soft_valid),
    .soft_ready     (soft_ready),
    .res_count      (res_count),
    .store_push     (store_push),
    .store_beat     (store_beat),
    .vit_res_allow  (vit_res_allow),
    .vit_res_taken  (vit_res_valid && vit_res_ready),
    .vit_res_last   (vit_res_last),
    .perm_in_valid  (perm_in_valid),
    .perm_in_ctrl   (perm_in_ctrl),
    .perm_in_tag    (perm_in_tag),
    .perm_out_valid (perm_out_valid),
    .perm_out_tag   (perm_out_tag),
    .perm_clk_en    (perm_clk_en),
    .code_restart   (code_restart),
    .code_dsp_valid (code_dsp_valid),
    .code_dsp_half  (code_dsp_half),
    .code_window    (code_window),
    .blk_start      (blk_start),
    .blk_k9         (blk_k9),
    .blk_rate13     (blk_rate13),
    .blk_len        (blk_len),
    .blk_ready      (blk_ready),
    .vit_busy       (vit_busy),
    .vit_clk_req    (vit_clk_req),
    .bist_clk_req   (bist_clk_req),
    .wb_load        (wb_load),
    .wb_perm        (wb_perm),
    .ctl_clk_en     (ctl_clk_en),
    .ctl_rd_en      (ctl_rd_en),
    .ctl_rd_addr0   (ctl_rd_addr0),
    .ctl_rd_addr1   (ctl_rd_addr1),
    .ctl_opa_en     (ctl_opa_en),
    .ctl_opa_bank   (ctl_opa_bank),
    .ctl_opb_en     (ctl_opb_en),
    .ctl_opb_bank   (ctl_opb_bank),
    .ctl_exec       (ctl_exec),
    .ctl_clear      (ctl_clear),
    .ctl_conj       (ctl_conj),
    .ctl_acc        (ctl_acc),
    .ctl_shift      (ctl_shift),
    .ctl_dsp_last   (ctl_dsp_last),
    .ctl_wr_en      (ctl_wr_en),
    .ctl_wr_addr0   (ctl_wr_addr0),
    .ctl_wr_addr1   (ctl_wr_addr1),
    .ctl_wr_src0    (ctl_wr_src0),
    .ctl_wr_src1    (ctl_wr_src1),
    .ctl_wr_hold0   (ctl_wr_hold0),
    .ctl_wr_hold1   (ctl_wr_hold1),
    .clear_illegal  (clear_illegal),
    .illegal_op     (illegal_op),
    .engine_idle    (engine_idle)
  );

  // ==========================================================================
  // Result beats
  // ==========================================================================

  logic [63:0] opr_data [PARTITIONS];

  // Beat b of a stored register carries partitions 2b and 2b+1
  assign vit_res_ready = vit_res_allow && res_buffer_ready;
  assign res_push      = store_push || (vit_res_valid && vit_res_allow);
  assign res_push_data = store_push ? {opr_data[2*store_beat + 1], opr_data[2*store_beat]} : vit_res_data;

  // ==========================================================================
  // Permute network
  // ==========================================================================

  logic         perm_gclk;
  logic [511:0] perm_in_data;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      perm_in_data[64*p +: 64] = opr_data[p];
    end
  end

  clock_gate u_perm_gate (
    .clk     (clk),
    .en      (perm_clk_en),
    .test_en (scan_en),
    .gclk    (perm_gclk)
  );

  perm_net #(
    .TAG_BITS (7)
  ) u_perm (
    .clk       (perm_gclk),
    .reset     (core_reset),
    .in_valid  (perm_in_valid),
    .in_data   (perm_in_data),
    .ctrl      (perm_in_ctrl),
    .in_tag    (perm_in_tag),
    .out_valid (perm_out_valid),
    .out_data  (perm_out_data),
    .out_tag   (perm_out_tag)
  );

  // ==========================================================================
  // Write data and code chips
  // ==========================================================================

  logic [63:0]             wb_data_q   [PARTITIONS];
  logic [31:0]             scr_chips;
  logic [32*N-1:0]         ovsf_chips;
  logic [31:0]             scr_chips_q;
  logic [32*N-1:0]         ovsf_chips_q;

  logic                    wb_gclk;
  logic                    chip_gclk;

  // Write data clock
  clock_gate u_wb_gate (
    .clk     (clk),
    .en      (wb_perm || wb_load),
    .test_en (scan_en),
    .gclk    (wb_gclk)
  );

  // Load beats reach even partitions from the low half and odd ones from the high half
  always_ff @(posedge wb_gclk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      wb_data_q[p] <= wb_perm ? perm_out_data[64*p +: 64] : smp_head_data[64*(p % 2) +: 64];
    end
  end

  code_gen u_code (
    .clk        (clk),
    .reset      (core_reset),
    .restart    (code_restart),
    .x_init     (cfg_scr_x),
    .y_init     (cfg_scr_y),
    .code_cfg   (cfg_code),
    .dsp_valid  (code_dsp_valid),
    .dsp_half   (code_dsp_half),
    .scr_chips  (scr_chips),
    .ovsf_chips (ovsf_chips)
  );

  // Chip register clock
  clock_gate u_chip_gate (
    .clk     (clk),
    .en      (code_window),
    .test_en (scan_en),
    .gclk    (chip_gclk)
  );

  always_ff @(posedge chip_gclk) begin
    scr_chips_q  <= scr_chips;
    ovsf_chips_q <= ovsf_chips;
  end

  // ==========================================================================
  // Viterbi control
  // ==========================================================================

  logic                  acs_en;
  logic                  acs_init;
  logic                  acs_k9;
  logic                  acs_rate13;
  logic [1:0]            acs_slot;
  logic                  sv_wr_en;
  logic [8:0]            sv_wr_addr;
  logic [63:0]           bm_data;
  logic                  sv_rd_en;
  logic [8:0]            sv_addr;
  logic [8*32-1:0]       sv_data_all;
  logic [8*96-1:0]       pm_out_all;
  logic [95:0]           pm_out [PARTITIONS];
  logic [31:0]           sv_data [PARTITIONS];
  logic [3:0]            bist_fail_part [PARTITIONS];

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      pm_out_all[96*p +: 96]    = pm_out[p];
      sv_data_all[32*p +: 32]   = sv_data[p];
      bist_fail_map[4*p +: 4]   = bist_fail_part[p];
    end
  end

  // The decoder's clock runs from a block start until the block's last result beat
  // has left. It also runs during reset, because an idle decoder would otherwise
  // keep its power-on state.
  logic vit_gclk;

  clock_gate u_vit_gate (
    .clk     (clk),
    .en      (core_reset || blk_start || vit_busy),
    .test_en (scan_en),
    .gclk    (vit_gclk)
  );

  vit_ctrl u_vit (
    .clk        (vit_gclk),
    .reset      (core_reset),
    .blk_start  (blk_start),
    .blk_k9     (blk_k9),
    .blk_rate13 (blk_rate13),
    .blk_len    (blk_len),
    .blk_ready  (blk_ready),
    .busy       (vit_busy),
    .soft_valid (soft_valid),
    .soft_data  (smp_head_data),
    .soft_ready (soft_ready),
    .res_valid  (vit_res_valid),
    .res_data   (vit_res_data),
    .res_last   (vit_res_last),
    .res_ready  (vit_res_ready),
    .acs_en     (acs_en),
    .acs_init   (acs_init),
    .acs_k9     (acs_k9),
    .acs_rate13 (acs_rate13),
    .acs_slot   (acs_slot),
    .sv_wr_en   (sv_wr_en),
    .sv_wr_addr (sv_wr_addr),
    .bm_data    (bm_data),
    .sv_rd_en   (sv_rd_en),
    .sv_addr    (sv_addr),
    .sv_data    (sv_data_all),
    .pm_out     (pm_out_all),
    .clk_en_req (vit_clk_req)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The top chains are stitched in layout, so their outputs are tied off here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_SCAN_CHAINS-1:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in                              = scan_in[TOP_SCAN_LSB +: TOP_SCAN_CHAINS];
  assign scan_out[TOP_SCAN_LSB +: TOP_SCAN_CHAINS] = '0;

  // ==========================================================================
  // Partitions
  // ==========================================================================

  // Partition p takes the predecessors of its trellis states from partitions
  // 2p and 2p+1, modulo 8, over unregistered wires.

  lane_pair u_lane_pair_0 (
    .clk            (clk),
    .reset          (part_reset_q[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0 +: LP_SCAN_CHAINS]),
    .scan_out       (scan_out[0 +: LP_SCAN_CHAINS]),
    .ctl_part_id    (3'd0),
    .ctl_clk_en     (ctl_clk_en),
    .ctl_rd_en      (ctl_rd_en),
    .ctl_rd_addr0   (ctl_rd_addr0),
    .ctl_rd_addr1   (ctl_rd_addr1),
    .ctl_opa_en     (ctl_opa_en),
    .ctl_opa_bank   (ctl_opa_bank),
    .ctl_opb_en     (ctl_opb_en),
    .ctl_opb_bank   (ctl_opb_bank),
    .ctl_exec       (ctl_exec),
    .ctl_clear      (ctl_clear),
    .ctl_conj       (ctl_conj),
    .ctl_acc        (ctl_acc),
    .ctl_shift      (ctl_shift),
    .ctl_dsp_last   (ctl_dsp_last),
    .ctl_wr_en      (ctl_wr_en[1:0]),
    .ctl_wr_addr0   (ctl_wr_addr0),
    .ctl_wr_addr1   (ctl_wr_addr1),
    .ctl_wr_src0    (ctl_wr_src0),
    .ctl_wr_src1    (ctl_wr_src1),
    .ctl_wr_hold0   (ctl_wr_hold0),
    .ctl_wr_hold1   (ctl_wr_hold1),
    .ctl_acs_en     (acs_en),
    .ctl_acs_init   (acs_init),
    .ctl_acs_k9     (acs_k9),
    .ctl_acs_rate13 (acs_rate13),
    .ctl_acs_slot   (acs_slot),
    .ctl_sv_wr_en   (sv_wr_en),
    .ctl_sv_wr_addr (sv_wr_addr),
    .wb_data        (wb_data_q[0]),
    .opr_data       (opr_data[0]),
    .chip_scr       (scr_chips_q[3:0]),
    .chip_ovsf      (ovsf_chips_q[0 +: CHIP_OVSF_BITS]),
    .bm_data        (bm_data),
    .pm_out         (pm_out[0]),
    .pm_in_a        (pm_out[0]),
    .pm_in_b        (pm_out[1]),
    .sv_rd_en       (sv_rd_en),
    .sv_addr        (sv_addr),
    .sv_data        (sv_data[0]),
    .bist_en        (bist_en),
    .bist_rf_en     (bist_rf_en),
    .bist_rf_we     (bist_rf_we),
    .bist_rf_addr   (bist_rf_addr),
    .bist_ram_en    (bist_ram_en),
    .bist_ram_we    (bist_ram_we),
    .bist_ram_addr  (bist_ram_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail_part[0])
  );

  lane_pair u_lane_pair_1 (
    .clk            (clk),
    .reset          (part_reset_q[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[LP_SCAN_CHAINS +: LP_SCAN_CHAINS]),
    .scan_out       (scan_out[LP_SCAN_CHAINS +: LP_SCAN_CHAINS]),
    .ctl_part_id    (3'd1),
    .ctl_clk_en     (ctl_clk_en),
    .ctl_rd_en      (ctl_rd_en),
    .ctl_rd_addr0   (ctl_rd_addr0),
    .ctl_rd_addr1   (ctl_rd_addr1),
    .ctl_opa_en     (ctl_opa_en),
    .ctl_opa_bank   (ctl_opa_bank),
    .ctl_opb_en     (ctl_opb_en),
    .ctl_opb_bank   (ctl_opb_bank),
    .ctl_exec       (ctl_exec),
    .ctl_clear      (ctl_clear),
    .ctl_conj       (ctl_conj),
    .ctl_acc        (ctl_acc),
    .ctl_shift      (ctl_shift),
    .ctl_dsp_last   (ctl_dsp_last),
    .ctl_wr_en      (ctl_wr_en[3:2]),
    .ctl_wr_addr0   (ctl_wr_addr0),
    .ctl_wr_addr1   (ctl_wr_addr1),
    .ctl_wr_src0    (ctl_wr_src0),
    .ctl_wr_src1    (ctl_wr_src1),
    .ctl_wr_hold0   (ctl_wr_hold0),
    .ctl_wr_hold1   (ctl_wr_hold1),
    .ctl_acs_en     (acs_en),
    .ctl_acs_init   (acs_init),
    .ctl_acs_k9     (acs_k9),
    .ctl_acs_rate13 (acs_rate13),
    .ctl_acs_slot   (acs_slot),
    .ctl_sv_wr_en   (sv_wr_en),
    .ctl_sv_wr_addr (sv_wr_addr),
    .wb_data        (wb_data_q[1]),
    .opr_data       (opr_data[1]),
    .chip_scr       (scr_chips_q[7:4]),
    .chip_ovsf      (ovsf_chips_q[CHIP_OVSF_BITS +: CHIP_OVSF_BITS]),
    .bm_data        (bm_data),
    .pm_out         (pm_out[1]),
    .pm_in_a        (pm_out[2]),
    .pm_in_b        (pm_out[3]),
    .sv_rd_en       (sv_rd_en),
    .sv_addr        (sv_addr),
    .sv_data        (sv_data[1]),
    .bist_en        (bist_en),
    .bist_rf_en     (bist_rf_en),
    .bist_rf_we     (bist_rf_we),
    .bist_rf_addr   (bist_rf_addr),
    .bist_ram_en    (bist_ram_en),
    .bist_ram_we    (bist_ram_we),
    .bist_ram_addr  (bist_ram_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail_part[1])
  );

  lane_pair u_lane_pair_2 (
    .clk            (clk),
    .reset          (part_reset_q[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2*LP_SCAN_CHAINS +: LP_SCAN_CHAINS]),
    .scan_out       (scan_out[2*LP_SCAN_CHAINS +: LP_SCAN_CHAINS]),
    .ctl_part_id    (3'd2),
    .ctl_clk_en     (ctl_clk_en),
    .ctl_rd_en      (ctl_rd_en),
    .ctl_rd_addr0   (ctl_rd_addr0),
    .ctl_rd_addr1   (ctl_rd_addr1),
    .ctl_opa_en     (ctl_opa_en),
    .ctl_opa_bank   (ctl_opa_bank),
    .ctl_opb_en     (ctl_opb_en),
    .ctl_opb_bank   (ctl_opb_bank),
    .ctl_exec       (ctl_exec),
    .ctl_clear      (ctl_clear),
    .ctl_conj       (ctl_conj),
    .ctl_acc        (ctl_acc),
    .ctl_shift      (ctl_shift),
    .ctl_dsp_last   (ctl_dsp_last),
    .ctl_wr_en      (ctl_wr_en[5:4]),
    .ctl_wr_addr0   (ctl_wr_addr0),
    .ctl_wr_addr1   (ctl_wr_addr1),
    .ctl_wr_src0    (ctl_wr_src0),
    .ctl_wr_src1    (ctl_wr_src1),
    .ctl_wr_hold0   (ctl_wr_hold0),
    .ctl_wr_hold1   (ctl_wr_hold1),
    .ctl_acs_en     (acs_en),
    .ctl_acs_init   (acs_init),
    .ctl_acs_k9     (acs_k9),
    .ctl_acs_rate13 (acs_rate13),
    .ctl_acs_slot   (acs_slot),
    .ctl_sv_wr_en   (sv_wr_en),
    .ctl_sv_wr_addr (sv_wr_addr),
    .wb_data        (wb_data_q[2]),
    .opr_data       (opr_data[2]),
    .chip_scr       (scr_chips_q[11:8]),
    .chip_ovsf      (ovsf_chips_q[2*CHIP_OVSF_BITS +: CHIP_OVSF_BITS]),
    .bm_data        (bm_data),
    .pm_out         (pm_out[2]),
    .pm_in_a        (pm_out[4]),
    .pm_in_b        (pm_out[5]),
    .sv_rd_en       (sv_rd_en),
    .sv_addr        (sv_addr),
    .sv_data        (sv_data[2]),
    .bist_en        (bist_en),
    .bist_rf_en     (bist_rf_en),
    .bist_rf_we     (bist_rf_we),
    .bist_rf_addr   (bist_rf_addr),
    .bist_ram_en    (bist_ram_en),
    .bist_ram_we    (bist_ram_we),
    .bist_ram_addr  (bist_ram_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail_part[2])
  );

  lane_pair u_lane_pair_3 (
    .clk            (clk),
    .reset          (part_reset_q[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3*LP_SCAN_CHAINS +: LP_SCAN_CHAINS]),
    .scan_out       (scan_out[3*LP_SCAN_CHAINS +: LP_SCAN_CHAINS]),
    .ctl_part_id    (3'd3),
    .ctl_clk_en     (ctl_clk_en),
    .ctl_rd_en      (ctl_rd_en),
    .ctl_rd_addr0   (ctl_rd_addr0),
    .ctl_rd_addr1   (ctl_rd_addr1),
    .ctl_opa_en     (ctl_opa_en),
    .ctl_opa_bank   (ctl_opa_bank),
    .ctl_opb_en     (ctl_opb_en),
    .ctl_opb_bank   (ctl_opb_bank),
    .ctl_exec       (ctl_exec),
    .ctl_clear      (ctl_clear),
    .ctl_conj       (ctl_conj),
    .ctl_acc        (ctl_acc),
    .ctl_shift      (ctl_shift),
    .ctl_dsp_last   (ctl_dsp_last),
    .ctl_wr_en      (ctl_wr_en[7:6]),
    .ctl_wr_addr0   (ctl_wr_addr0),
    .ctl_wr_addr1   (ctl_wr_addr1),
    .ctl_wr_src0    (ctl_wr_src0),
    .ctl_wr_src1    (ctl_wr_src1),
    .ctl_wr_hold0   (ctl_wr_hold0),
    .ctl_wr_hold1   (ctl_wr_hold1),
    .ctl_acs_en     (acs_en),
    .ctl_acs_init   (acs_init),
    .ctl_acs_k9     (acs_k9),
    .ctl_acs_rate13 (acs_rate13),
    .ctl_acs_slot   (acs_slot),
    .ctl_sv_wr_en   (sv_wr_en),
    .ctl_sv_wr_addr (sv_wr_addr),
    .wb_data        (wb_data_q[3]),
    .opr_data       (opr_data[3]),
    .chip_scr       (scr_chips_q[15:12]),
    .chip_ovsf      (ovsf_chips_q[3*CHIP_OVSF_BITS +: CHIP_OVSF_BITS]),
    .bm_data        (bm_data),
    .pm_out         (pm_out[3]),
    .pm_in_a        (pm_out[6]),
    .pm_in_b        (pm_out[7]),
    .sv_rd_en       (sv_rd_en),
    .sv_addr        (sv_addr),
    .sv_data        (sv_data[3]),
    .bist_en        (bist_en),
    .bist_rf_en     (bist_rf_en),
    .bist_rf_we     (bist_rf_we),
    .bist_rf_addr   (bist_rf_addr),
    .bist_ram_en    (bist_ram_en),
    .bist_ram_we    (bist_ram_we),
    .bist_ram_addr  (bist_ram_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail_part[3])
  );

  lane_pair u_lane_pair_4 (
    .clk            (clk),
    .reset          (part_reset_q[4]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4*LP_SCAN_CHAINS +: LP_SCAN_CHAINS]),
    .scan_out       (scan_out[4*LP_SCAN_CHAINS +: LP_SCAN_CHAINS]),
    .ctl_part_id    (3'd4),
    .ctl_clk_en     (ctl_clk_en),
    .ctl_rd_en      (ctl_rd_en),
    .ctl_rd_addr0   (ctl_rd_addr0),
    .ctl_rd_addr1   (ctl_rd_addr1),
    .ctl_opa_en     (ctl_opa_en),
    .ctl_opa_bank   (ctl_opa_bank),
    .ctl_opb_en     (ctl_opb_en),
    .ctl_opb_bank   (ctl_opb_bank),
    .ctl_exec       (ctl_exec),
    .ctl_clear      (ctl_clear),
    .ctl_conj       (ctl_conj),
    .ctl_acc        (ctl_acc),
    .ctl_shift      (ctl_shift),
    .ctl_dsp_last   (ctl_dsp_last),
    .ctl_wr_en      (ctl_wr_en[9:8]),
    .ctl_wr_addr0   (ctl_wr_addr0),
    .ctl_wr_addr1   (ctl_wr_addr1),
    .ctl_wr_src0    (ctl_wr_src0),
    .ctl_wr_src1    (ctl_wr_src1),
    .ctl_wr_hold0   (ctl_wr_hold0),
    .ctl_wr_hold1   (ctl_wr_hold1),
    .ctl_acs_en     (acs_en),
    .ctl_acs_init   (acs_init),
    .ctl_acs_k9     (acs_k9),
    .ctl_acs_rate13 (acs_rate13),
    .ctl_acs_slot   (acs_slot),
    .ctl_sv_wr_en   (sv_wr_en),
    .ctl_sv_wr_addr (sv_wr_addr),
    .wb_data        (wb_data_q[4]),
    .opr_data       (opr_data[4]),
    .chip_scr       (scr_chips_q[19:16]),
    .chip_ovsf      (ovsf_chips_q[4*CHIP_OVSF_BITS +: CHIP_OVSF_BITS]),
    .bm_data        (bm_data),
    .pm_out         (pm_out[4]),
    .pm_in_a        (pm_out[0]),
    .pm_in_b        (pm_out[1]),
    .sv_rd_en       (sv_rd_en),
    .sv_addr        (sv_addr),
    .sv_data        (sv_data[4]),
    .bist_en        (bist_en),
    .bist_rf_en     (bist_rf_en),
    .bist_rf_we     (bist_rf_we),
    .bist_rf_addr   (bist_rf_addr),
    .bist_ram_en    (bist_ram_en),
    .bist_ram_we    (bist_ram_we),
    .bist_ram_addr  (bist_ram_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail_part[4])
  );

  lane_pair u_lane_pair_5 (
    .clk            (clk),
    .reset          (part_reset_q[5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5*LP_SCAN_CHAINS +: LP_SCAN_CHAINS]),
    .scan_out       (scan_out[5*LP_SCAN_CHAINS +: LP_SCAN_CHAINS]),
    .ctl_part_id    (3'd5),
    .ctl_clk_en     (ctl_clk_en),
    .ctl_rd_en      (ctl_rd_en),
    .ctl_rd_addr0   (ctl_rd_addr0),
    .ctl_rd_addr1   (ctl_rd_addr1),
    .ctl_opa_en     (ctl_opa_en),
    .ctl_opa_bank   (ctl_opa_bank),
    .ctl_opb_en     (ctl_opb_en),
    .ctl_opb_bank   (ctl_opb_bank),
    .ctl_exec       (ctl_exec),
    .ctl_clear      (ctl_clear),
    .ctl_conj       (ctl_conj),
    .ctl_acc        (ctl_acc),
    .ctl_shift      (ctl_shift),
    .ctl_dsp_last   (ctl_dsp_last),
    .ctl_wr_en      (ctl_wr_en[11:10]),
    .ctl_wr_addr0   (ctl_wr_addr0),
    .ctl_wr_addr1   (ctl_wr_addr1),
    .ctl_wr_src0    (ctl_wr_src0),
    .ctl_wr_src1    (ctl_wr_src1),
    .ctl_wr_hold0   (ctl_wr_hold0),
    .ctl_wr_hold1   (ctl_wr_hold1),
    .ctl_acs_en     (acs_en),
    .ctl_acs_init   (acs_init),
    .ctl_acs_k9     (acs_k9),
    .ctl_acs_rate13 (acs_rate13),
    .ctl_acs_slot   (acs_slot),
    .ctl_sv_wr_en   (sv_wr_en),
    .ctl_sv_wr_addr (sv_wr_addr),
    .wb_data        (wb_data_q[5]),
    .opr_data       (opr_data[5]),
    .chip_scr       (scr_chips_q[23:20]),
    .chip_ovsf      (ovsf_chips_q[5*CHIP_OVSF_BITS +: CHIP_OVSF_BITS]),
    .bm_data        (bm_data),
    .pm_out         (pm_out[5]),
    .pm_in_a        (pm_out[2]),
    .pm_in_b        (pm_out[3]),
    .sv_rd_en       (sv_rd_en),
    .sv_addr        (sv_addr),
    .sv_data        (sv_data[5]),
    .bist_en        (bist_en),
    .bist_rf_en     (bist_rf_en),
    .bist_rf_we     (bist_rf_we),
    .bist_rf_addr   (bist_rf_addr),
    .bist_ram_en    (bist_ram_en),
    .bist_ram_we    (bist_ram_we),
    .bist_ram_addr  (bist_ram_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail_part[5])
  );

  lane_pair u_lane_pair_6 (
    .clk            (clk),
    .reset          (part_reset_q[6]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[6*LP_SCAN_CHAINS +: LP_SCAN_CHAINS]),
    .scan_out       (scan_out[6*LP_SCAN_CHAINS +: LP_SCAN_CHAINS]),
    .ctl_part_id    (3'd6),
    .ctl_clk_en     (ctl_clk_en),
    .ctl_rd_en      (ctl_rd_en),
    .ctl_rd_addr0   (ctl_rd_addr0),
    .ctl_rd_addr1   (ctl_rd_addr1),
    .ctl_opa_en     (ctl_opa_en),
    .ctl_opa_bank   (ctl_opa_bank),
    .ctl_opb_en     (ctl_opb_en),
    .ctl_opb_bank   (ctl_opb_bank),
    .ctl_exec       (ctl_exec),
    .ctl_clear      (ctl_clear),
    .ctl_conj       (ctl_conj),
    .ctl_acc        (ctl_acc),
    .ctl_shift      (ctl_shift),
    .ctl_dsp_last   (ctl_dsp_last),
    .ctl_wr_en      (ctl_wr_en[13:12]),
    .ctl_wr_addr0   (ctl_wr_addr0),
    .ctl_wr_addr1   (ctl_wr_addr1),
    .ctl_wr_src0    (ctl_wr_src0),
    .ctl_wr_src1    (ctl_wr_src1),
    .ctl_wr_hold0   (ctl_wr_hold0),
    .ctl_wr_hold1   (ctl_wr_hold1),
    .ctl_acs_en     (acs_en),
    .ctl_acs_init   (acs_init),
    .ctl_acs_k9     (acs_k9),
    .ctl_acs_rate13 (acs_rate13),
    .ctl_acs_slot   (acs_slot),
    .ctl_sv_wr_en   (sv_wr_en),
    .ctl_sv_wr_addr (sv_wr_addr),
    .wb_data        (wb_data_q[6]),
    .opr_data       (opr_data[6]),
    .chip_scr       (scr_chips_q[27:24]),
    .chip_ovsf      (ovsf_chips_q[6*CHIP_OVSF_BITS +: CHIP_OVSF_BITS]),
    .bm_data        (bm_data),
    .pm_out         (pm_out[6]),
    .pm_in_a        (pm_out[4]),
    .pm_in_b        (pm_out[5]),
    .sv_rd_en       (sv_rd_en),
    .sv_addr        (sv_addr),
    .sv_data        (sv_data[6]),
    .bist_en        (bist_en),
    .bist_rf_en     (bist_rf_en),
    .bist_rf_we     (bist_rf_we),
    .bist_rf_addr   (bist_rf_addr),
    .bist_ram_en    (bist_ram_en),
    .bist_ram_we    (bist_ram_we),
    .bist_ram_addr  (bist_ram_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail_part[6])
  );

  lane_pair u_lane_pair_7 (
    .clk            (clk),
    .reset          (part_reset_q[7]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7*LP_SCAN_CHAINS +: LP_SCAN_CHAINS]),
    .scan_out       (scan_out[7*LP_SCAN_CHAINS +: LP_SCAN_CHAINS]),
    .ctl_part_id    (3'd7),
    .ctl_clk_en     (ctl_clk_en),
    .ctl_rd_en      (ctl_rd_en),
    .ctl_rd_addr0   (ctl_rd_addr0),
    .ctl_rd_addr1   (ctl_rd_addr1),
    .ctl_opa_en     (ctl_opa_en),
    .ctl_opa_bank   (ctl_opa_bank),
    .ctl_opb_en     (ctl_opb_en),
    .ctl_opb_bank   (ctl_opb_bank),
    .ctl_exec       (ctl_exec),
    .ctl_clear      (ctl_clear),
    .ctl_conj       (ctl_conj),
    .ctl_acc        (ctl_acc),
    .ctl_shift      (ctl_shift),
    .ctl_dsp_last   (ctl_dsp_last),
    .ctl_wr_en      (ctl_wr_en[15:14]),
    .ctl_wr_addr0   (ctl_wr_addr0),
    .ctl_wr_addr1   (ctl_wr_addr1),
    .ctl_wr_src0    (ctl_wr_src0),
    .ctl_wr_src1    (ctl_wr_src1),
    .ctl_wr_hold0   (ctl_wr_hold0),
    .ctl_wr_hold1   (ctl_wr_hold1),
    .ctl_acs_en     (acs_en),
    .ctl_acs_init   (acs_init),
    .ctl_acs_k9     (acs_k9),
    .ctl_acs_rate13 (acs_rate13),
    .ctl_acs_slot   (acs_slot),
    .ctl_sv_wr_en   (sv_wr_en),
    .ctl_sv_wr_addr (sv_wr_addr),
    .wb_data        (wb_data_q[7]),
    .opr_data       (opr_data[7]),
    .chip_scr       (scr_chips_q[31:28]),
    .chip_ovsf      (ovsf_chips_q[7*CHIP_OVSF_BITS +: CHIP_OVSF_BITS]),
    .bm_data        (bm_data),
    .pm_out         (pm_out[7]),
    .pm_in_a        (pm_out[6]),
    .pm_in_b        (pm_out[7]),
    .sv_rd_en       (sv_rd_en),
    .sv_addr        (sv_addr),
    .sv_data        (sv_data[7]),
    .bist_en        (bist_en),
    .bist_rf_en     (bist_rf_en),
    .bist_rf_we     (bist_rf_we),
    .bist_rf_addr   (bist_rf_addr),
    .bist_ram_en    (bist_ram_en),
    .bist_ram_we    (bist_ram_we),
    .bist_ram_addr  (bist_ram_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail_part[7])
  );

endmodule
