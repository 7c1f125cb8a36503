// ----------------------------------------------------------------------------
// vit_ctrl.sv
// Viterbi control of the top level
// ----------------------------------------------------------------------------

module vit_ctrl
  import ve_pkg::*;
(
  input  logic           clk,
  input  logic           reset,

  // VITERBI operations
  input  logic           blk_start,
  input  logic           blk_k9,
  input  logic           blk_rate13,
  input  logic [10:0]    blk_len,
  output logic           blk_ready,
  output logic           busy,

  // Soft values
  input  logic           soft_valid,
  input  logic [127:0]   soft_data,
  output logic           soft_ready,

  // Decoded bits
  output logic           res_valid,
  output logic [127:0]   res_data,
  output logic           res_last,
  input  logic           res_ready,

  // Partition commands
  output logic           acs_en,
  output logic           acs_init,
  output logic           acs_k9,
  output logic           acs_rate13,
  output logic [1:0]     acs_slot,
  output logic           sv_wr_en,
  output logic [8:0]     sv_wr_addr,
  output logic [63:0]    bm_data,
  output logic           sv_rd_en,
  output logic [8:0]     sv_addr,
  input  logic [8*32-1:0] sv_data,
  input  logic [8*96-1:0] pm_out,
  output logic           clk_en_req
);

  // ==========================================================================
  // Block queue
  // ==========================================================================

  logic       queue_k9     [2];
  logic       queue_rate13 [2];
  logic [9:0] queue_last   [2];
  logic [7:0] queue_beats  [2];
  logic       queue_head;
  logic [1:0] queue_count;
  logic [1:0] queue_fed;
  logic       queue_push;
  logic       queue_pop;

  // Sizes of a new block
  logic [10:0] push_steps;
  logic [12:0] push_bytes;
  logic [7:0]  push_beats;

  assign push_steps = blk_len + (blk_k9 ? 11'd0 : 11'(2 * TB_WINDOW_K7));
  assign push_bytes = {1'b0, push_steps, 1'b0} + (blk_rate13 ? {2'b00, push_steps} : 13'd0);
  assign push_beats = 8'((push_bytes + 13'd15) >> 4);

  assign blk_ready  = !reset && (queue_count != 2'd2);
  assign queue_push = blk_start && blk_ready;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_k9[queue_head ^ queue_count[0]]     <= blk_k9;
      queue_rate13[queue_head ^ queue_count[0]] <= blk_rate13;
      queue_last[queue_head ^ queue_count[0]]   <= 10'(push_steps - 11'd1);
      queue_beats[queue_head ^ queue_count[0]]  <= push_beats;
    end
  end

  // ==========================================================================
  // Soft beat intake
  // ==========================================================================

  // Each block takes exactly its own number of beats, so the beats of a later
  // user of the sample link are never taken.
  logic [7:0] intake_left;
  logic       intake_load;
  logic       buffer_ready;
  logic       beat_take;

  assign intake_load = (intake_left == 8'd0) && (queue_fed != queue_count);
  assign soft_ready  = (intake_left != 8'd0) && buffer_ready;
  assign beat_take   = soft_valid && soft_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head  <= 1'b0;
      queue_count <= '0;
      queue_fed   <= '0;
      intake_left <= '0;
    end else begin
      queue_head  <= queue_head ^ queue_pop;
      queue_count <= queue_count + (queue_push ? 2'd1 : 2'd0) - (queue_pop ? 2'd1 : 2'd0);
      queue_fed   <= queue_fed + (intake_load ? 2'd1 : 2'd0) - (queue_pop ? 2'd1 : 2'd0);
      if (intake_load) begin
        intake_left <= queue_beats[queue_head ^ queue_fed[0]];
      end else if (beat_take) begin
        intake_left <= intake_left - 8'd1;
      end
    end
  end

  // ==========================================================================
  // Soft buffer and branch metrics
  // ==========================================================================

  logic       step_rate13;
  logic       step_ready;
  logic       step_take;
  logic       step_last;
  logic [5:0] soft0;
  logic [5:0] soft1;
  logic [5:0] soft2;
  logic       metric_load;

  vit_soft_buffer u_soft_buffer (
    .clk         (clk),
    .reset       (reset),
    .beat_valid  (soft_valid && (intake_left != 8'd0)),
    .beat_data   (soft_data),
    .beat_ready  (buffer_ready),
    .step_rate13 (step_rate13),
    .step_ready  (step_ready),
    .step_take   (step_take),
    .step_last   (step_last),
    .soft0       (soft0),
    .soft1       (soft1),
    .soft2       (soft2)
  );

  vit_branch_metric u_branch_metric (
    .clk         (clk),
    .reset       (reset),
    .soft_load   (step_take),
    .soft_rate13 (step_rate13),
    .soft0       (soft0),
    .soft1       (soft1),
    .soft2       (soft2),
    .metric_load (metric_load),
    .bm_data     (bm_data)
  );

  // ==========================================================================
  // Trellis
  // ==========================================================================

  logic       queue_full;
  logic       queue_empty;
  logic       queue_mode_k9;
  logic       queue_entry;
  logic       push;
  logic       push_k9;
  logic [9:0] push_last_step;
  logic [8:0] push_base;
  logic       release_valid;
  logic [9:0] release_words;
  logic       command_last;
  logic       command_entry;
  logic       trellis_active;

  vit_trellis_ctrl u_trellis_ctrl (
    .clk            (clk),
    .reset          (reset),
    .next_valid     (queue_fed != 2'd0),
    .next_k9        (queue_k9[queue_head]),
    .next_rate13    (queue_rate13[queue_head]),
    .next_last_step (queue_last[queue_head]),
    .next_take      (queue_pop),
    .step_rate13    (step_rate13),
    .step_ready     (step_ready),
    .step_take      (step_take),
    .step_last      (step_last),
    .queue_full     (queue_full),
    .queue_empty    (queue_empty),
    .queue_k9       (queue_mode_k9),
    .queue_entry    (queue_entry),
    .push           (push),
    .push_k9        (push_k9),
    .push_last_step (push_last_step),
    .push_base      (push_base),
    .release_valid  (release_valid),
    .release_words  (release_words),
    .metric_load    (metric_load),
    .acs_en         (acs_en),
    .acs_init       (acs_init),
    .acs_k9         (acs_k9),
    .acs_rate13     (acs_rate13),
    .acs_slot       (acs_slot),
    .sv_wr_en       (sv_wr_en),
    .sv_wr_addr     (sv_wr_addr),
    .command_last   (command_last),
    .command_entry  (command_entry),
    .active         (trellis_active)
  );

  // ==========================================================================
  // Best state and traceback
  // ==========================================================================

  logic       found_valid;
  logic       found_entry;
  logic [5:0] found_state;
  logic       search_active;

  vit_best_state u_best_state (
    .clk         (clk),
    .reset       (reset),
    .block_last  (command_last && !acs_k9),
    .block_entry (command_entry),
    .pm_out      (pm_out),
    .found_valid (found_valid),
    .found_entry (found_entry),
    .found_state (found_state),
    .active      (search_active)
  );

  logic       bit_write;
  logic [7:0] bit_nibble;
  logic [3:0] bit_mask;
  logic [3:0] bit_data;
  logic       block_open;
  logic [9:0] block_bits;
  logic       ready_update;
  logic [3:0] ready_beats;
  logic       ready_all;
  logic       output_idle;
  logic       traceback_active;

  vit_traceback u_traceback (
    .clk             (clk),
    .reset           (reset),
    .push            (push),
    .push_k9         (push_k9),
    .push_last_step  (push_last_step),
    .push_base       (push_base),
    .queue_full      (queue_full),
    .queue_empty     (queue_empty),
    .queue_k9        (queue_mode_k9),
    .queue_entry     (queue_entry),
    .command_write   (sv_wr_en),
    .command_macro   (sv_wr_addr[8]),
    .command_last    (command_last),
    .command_k9      (acs_k9),
    .command_entry   (command_entry),
    .found_valid     (found_valid),
    .found_entry     (found_entry),
    .found_state     (found_state),
    .release_valid   (release_valid),
    .release_words   (release_words),
    .sv_rd_en        (sv_rd_en),
    .sv_addr         (sv_addr),
    .sv_data         (sv_data),
    .bit_write       (bit_write),
    .bit_nibble      (bit_nibble),
    .bit_mask        (bit_mask),
    .bit_data        (bit_data),
    .block_open      (block_open),
    .block_bits      (block_bits),
    .ready_update    (ready_update),
    .ready_beats     (ready_beats),
    .ready_all       (ready_all),
    .output_idle     (output_idle),
    .active          (traceback_active)
  );

  // ==========================================================================
  // Decoded bit output
  // ==========================================================================

  vit_bit_buffer u_bit_buffer (
    .clk          (clk),
    .reset        (reset),
    .write_en     (bit_write),
    .write_nibble (bit_nibble),
    .write_mask   (bit_mask),
    .write_data   (bit_data),
    .open         (block_open),
    .open_bits    (block_bits),
    .ready_update (ready_update),
    .ready_beats  (ready_beats),
    .ready_all    (ready_all),
    .idle         (output_idle),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_last     (res_last),
    .res_ready    (res_ready)
  );

  // ==========================================================================
  // Status
  // ==========================================================================

  assign clk_en_req = trellis_active || search_active || traceback_active;
  assign busy       = (queue_count != 2'd0) || (intake_left != 8'd0) || clk_en_req
                   || !output_idle || res_valid;

endmodule
