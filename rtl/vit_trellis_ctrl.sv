// ----------------------------------------------------------------------------
// vit_trellis_ctrl.sv
// Trellis step issue and partition ACS commands
// ----------------------------------------------------------------------------

module vit_trellis_ctrl (
  input  logic       clk,
  input  logic       reset,

  // Next block
  input  logic       next_valid,
  input  logic       next_k9,
  input  logic       next_rate13,
  input  logic [9:0] next_last_step,
  output logic       next_take,

  // Soft buffer
  output logic       step_rate13,
  input  logic       step_ready,
  output logic       step_take,
  output logic       step_last,

  // Traceback queue
  input  logic       queue_full,
  input  logic       queue_empty,
  input  logic       queue_k9,
  input  logic       queue_entry,
  output logic       push,
  output logic       push_k9,
  output logic [9:0] push_last_step,
  output logic [8:0] push_base,

  // Survivor words released by traceback (K=9)
  input  logic       release_valid,
  input  logic [9:0] release_words,

  // Branch metric register
  output logic       metric_load,

  // Partition commands
  output logic       acs_en,
  output logic       acs_init,
  output logic       acs_k9,
  output logic       acs_rate13,
  output logic [1:0] acs_slot,
  output logic       sv_wr_en,
  output logic [8:0] sv_wr_addr,
  output logic       command_last,
  output logic       command_entry,

  output logic       active
);

  // ==========================================================================
  // Block state
  // ==========================================================================

  logic       block_active;
  logic       block_k9;
  logic       block_rate13;
  logic [9:0] block_last_step;
  logic       block_entry;
  logic [9:0] step;
  logic [1:0] quarter;
  logic [8:0] store_address;
  logic [9:0] store_used;

  logic quarter_zero;
  logic quarter_last;
  logic store_room;
  logic go;
  logic block_end;
  logic can_start;
  logic start;

  assign quarter_zero = !block_k9 || (quarter == 2'd0);
  assign quarter_last = !block_k9 || (quarter == 2'd3);
  assign store_room   = !store_used[9];

  // Soft values and survivor room are checked at the start of a step, so the
  // four quarters of a K=9 step always issue back to back.
  assign go        = block_active && (!quarter_zero || (step_ready && (!block_k9 || store_room)));
  assign block_end = go && quarter_last && (step == block_last_step);

  // A block waits for a free queue entry, which is also its K=7 bank, and a
  // change of code waits until every earlier block has been traced back.
  assign can_start = next_valid && !queue_full && (queue_empty || (queue_k9 == next_k9));
  assign start     = can_start && (!block_active || block_end);

  assign next_take      = start;
  assign push           = start;
  assign push_k9        = next_k9;
  assign push_last_step = next_last_step;
  assign push_base      = store_address + ((go && block_k9 && quarter_last) ? 9'd1 : 9'd0);

  assign step_rate13 = block_rate13;
  assign step_take   = go && quarter_zero;
  assign step_last   = step == block_last_step;

  always_ff @(posedge clk) begin
    if (reset) begin
      block_active    <= 1'b0;
      block_k9        <= 1'b0;
      block_rate13    <= 1'b0;
      block_last_step <= '0;
      block_entry     <= 1'b0;
      step            <= '0;
      quarter         <= '0;
    end else begin
      if (start) begin
        block_active    <= 1'b1;
        block_k9        <= next_k9;
        block_rate13    <= next_rate13;
        block_last_step <= next_last_step;
        block_entry     <= queue_entry;
        step            <= '0;
        quarter         <= '0;
      end else if (block_end) begin
        block_active <= 1'b0;
      end else if (go) begin
        quarter <= quarter + (block_k9 ? 2'd1 : 2'd0);
        if (quarter_last) begin
          step <= step + 10'd1;
        end
      end
    end
  end

  // K=9 store address and occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      store_address <= '0;
      store_used    <= '0;
    end else begin
      if (go && block_k9 && quarter_last) begin
        store_address <= store_address + 9'd1;
      end
      store_used <= store_used
                  + ((go && block_k9 && quarter_zero) ? 10'd1 : 10'd0)
                  - (release_valid ? release_words : 10'd0);
    end
  end

  // ==========================================================================
  // Command stage
  // ==========================================================================

  logic       stage_valid;
  logic       stage_init;
  logic       stage_k9;
  logic       stage_rate13;
  logic [1:0] stage_slot;
  logic       stage_write;
  logic [8:0] stage_address;
  logic       stage_last;
  logic       stage_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= go;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      stage_init    <= step == 10'd0;
      stage_k9      <= block_k9;
      stage_rate13  <= block_rate13;
      stage_slot    <= block_k9 ? quarter : step[1:0];
      stage_write   <= block_k9 ? quarter_last : (step[1:0] == 2'd3 || step == block_last_step);
      stage_address <= block_k9 ? store_address : {block_entry, step[9:2]};
      stage_last    <= block_end;
      stage_entry   <= block_entry;
    end
  end

  assign metric_load = stage_valid;

  // Partition commands
  always_ff @(posedge clk) begin
    if (reset) begin
      acs_en        <= 1'b0;
      acs_init      <= 1'b0;
      acs_k9        <= 1'b0;
      acs_rate13    <= 1'b0;
      acs_slot      <= '0;
      sv_wr_en      <= 1'b0;
      sv_wr_addr    <= '0;
      command_last  <= 1'b0;
      command_entry <= 1'b0;
    end else begin
      acs_en       <= stage_valid;
      acs_init     <= stage_valid && stage_init;
      sv_wr_en     <= stage_valid && stage_write;
      command_last <= stage_valid && stage_last;
      if (stage_valid) begin
        acs_k9        <= stage_k9;
        acs_rate13    <= stage_rate13;
        acs_slot      <= stage_slot;
        sv_wr_addr    <= stage_address;
        command_entry <= stage_entry;
      end
    end
  end

  assign active = block_active || stage_valid || acs_en;

endmodule
