// ----------------------------------------------------------------------------
// vit_traceback.sv
// Survivor traceback and block queue of the trellis
// ----------------------------------------------------------------------------

module vit_traceback (
  input  logic         clk,
  input  logic         reset,

  // Blocks entering the trellis
  input  logic         push,
  input  logic         push_k9,
  input  logic [9:0]   push_last_step,
  input  logic [8:0]   push_base,
  output logic         queue_full,
  output logic         queue_empty,
  output logic         queue_k9,
  output logic         queue_entry,

  // Partition commands of the trellis
  input  logic         command_write,
  input  logic         command_macro,
  input  logic         command_last,
  input  logic         command_k9,
  input  logic         command_entry,

  // Best state of a K=7 block
  input  logic         found_valid,
  input  logic         found_entry,
  input  logic [5:0]   found_state,

  // Survivor words released (K=9)
  output logic         release_valid,
  output logic [9:0]   release_words,

  // Survivor reads
  output logic         sv_rd_en,
  output logic [8:0]   sv_addr,
  input  logic [255:0] sv_data,

  // Decoded bits
  output logic         bit_write,
  output logic [7:0]   bit_nibble,
  output logic [3:0]   bit_mask,
  output logic [3:0]   bit_data,
  output logic         block_open,
  output logic [9:0]   block_bits,
  output logic         ready_update,
  output logic [3:0]   ready_beats,
  output logic         ready_all,
  input  logic         output_idle,

  output logic         active
);

  // ==========================================================================
  // Block queue
  // ==========================================================================

  // Two entries, one per K=7 bank. An entry is taken when its block starts
  // the trellis and freed when traceback has read all of its words.
  logic [1:0] entry_valid;
  logic [1:0] entry_k9;
  logic [1:0] entry_done;
  logic [9:0] entry_last  [2];
  logic [8:0] entry_base  [2];
  logic [5:0] entry_best  [2];
  logic       write_pointer;
  logic       read_pointer;
  logic       mode_k9;
  logic       job_pop;

  assign queue_full  = &entry_valid;
  assign queue_empty = ~|entry_valid;
  assign queue_k9    = mode_k9;
  assign queue_entry = write_pointer;

  // Survivor writes that have reached the macros
  logic       landed_write;
  logic       landed_last;
  logic       landed_k9;
  logic       landed_entry;
  logic [9:0] landed_steps;

  always_ff @(posedge clk) begin
    if (reset) begin
      landed_write <= 1'b0;
      landed_steps <= '0;
    end else begin
      landed_write <= command_write;
      if (landed_write) begin
        landed_steps <= landed_last ? 10'd0 : landed_steps + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    landed_last  <= command_last;
    landed_k9    <= command_k9;
    landed_entry <= command_entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid   <= '0;
      entry_done    <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      mode_k9       <= 1'b0;
    end else begin
      if (push) begin
        entry_valid[write_pointer] <= 1'b1;
        entry_done[write_pointer]  <= 1'b0;
        write_pointer              <= !write_pointer;
        mode_k9                    <= push_k9;
      end
      if (landed_write && landed_last && landed_k9) begin
        entry_done[landed_entry] <= 1'b1;
      end
      if (found_valid) begin
        entry_done[found_entry] <= 1'b1;
      end
      if (job_pop) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer              <= !read_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_k9[write_pointer]   <= push_k9;
      entry_last[write_pointer] <= push_last_step;
      entry_base[write_pointer] <= push_base;
    end
    if (found_valid) begin
      entry_best[found_entry] <= found_state;
    end
  end

  // ==========================================================================
  // Job selection
  // ==========================================================================

  // A K=7 block is one job from its best state. A K=9 block is a series of
  // windows from state 0 at step 64m+127, then a final job from its last step.
  logic       head_valid;
  logic       head_k9;
  logic       head_done;
  logic [9:0] head_last;
  logic [2:0] window;
  logic [9:0] window_top;
  logic       window_job;
  logic       job_ready;

  assign head_valid = entry_valid[read_pointer];
  assign head_k9    = entry_k9[read_pointer];
  assign head_done  = entry_done[read_pointer];
  assign head_last  = entry_last[read_pointer];
  assign window_top = {window + 4'd1, 6'b111111};
  assign window_job = head_k9 && (window_top < head_last);

  // The first job of a block also waits until the previous block's bits have
  // all left the bit buffer.
  assign job_ready = head_valid && (window != 3'd0 || output_idle)
                   && (head_done || (window_job && landed_steps > window_top));

  typedef enum logic [1:0] {
    JOB_IDLE,
    JOB_READ,
    JOB_DRAIN
  } job_state_t;

  job_state_t job_state;
  logic       job_start;
  logic       job_end;
  logic       job_k9;
  logic       job_final;
  logic [1:0] job_top_slot;
  logic [9:0] job_bottom;
  logic [9:0] job_out_high;
  logic [7:0] job_init;
  logic [8:0] job_base;
  logic [9:0] read_step;
  logic       read_first;
  logic       pipe_busy;

  assign job_start = (job_state == JOB_IDLE) && job_ready;
  assign job_end   = (job_state == JOB_DRAIN) && !pipe_busy;
  assign job_pop   = job_end && job_final;

  assign block_open = job_start && (window == 3'd0);
  assign block_bits = head_k9 ? head_last - 10'd7 : head_last - 10'd63;

  always_ff @(posedge clk) begin
    if (job_start) begin
      job_k9       <= head_k9;
      job_final    <= !window_job;
      job_top_slot <= head_last[1:0];
      job_bottom   <= head_k9 ? {1'b0, window, 6'b000000} : 10'd32;
      job_out_high <= head_k9 ? (window_job ? {1'b0, window, 6'b111111} : head_last - 10'd8)
                              : head_last - 10'd32;
      job_init     <= head_k9 ? 8'd0 : {2'b00, entry_best[read_pointer]};
      job_base     <= head_k9 ? entry_base[read_pointer] : {read_pointer, 8'd0};
    end
  end

  // Job completion
  always_ff @(posedge clk) begin
    if (reset) begin
      window <= '0;
    end else if (job_end) begin
      window <= job_final ? 3'd0 : window + 3'd1;
    end
  end

  assign release_valid = job_end && job_k9;
  assign release_words = job_final ? head_last + 10'd1 - {1'b0, window, 6'b000000} : 10'd64;
  assign ready_update  = job_end;
  assign ready_beats   = 4'((window + 3'd1) >> 1);
  assign ready_all     = job_final;

  // ==========================================================================
  // Survivor reads
  // ==========================================================================

  logic [8:0] read_address;
  logic       read_blocked;
  logic       read_go;
  logic       read_final;

  assign read_address = job_k9 ? job_base + read_step[8:0] : {job_base[8], read_step[9:2]};
  assign read_final   = job_k9 ? (read_step == job_bottom) : (read_step[9:2] == job_bottom[9:2]);

  // A read edge must never meet a write edge on one macro. A read issued in
  // the cycle after a write command to the same macro would do exactly that.
  assign read_blocked = command_write && (command_macro == read_address[8]);
  assign read_go      = (job_state == JOB_READ) && !read_blocked;

  always_ff @(posedge clk) begin
    if (reset) begin
      job_state <= JOB_IDLE;
    end else begin
      case (job_state)
        JOB_IDLE:  if (job_start) job_state <= JOB_READ;
        JOB_READ:  if (read_go && read_final) job_state <= JOB_DRAIN;
        JOB_DRAIN: if (job_end) job_state <= JOB_IDLE;
        default:   job_state <= JOB_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      read_step  <= window_job ? window_top : head_last;
      read_first <= 1'b1;
    end else if (read_go) begin
      read_step  <= job_k9 ? read_step - 10'd1 : {read_step[9:2] - 8'd1, 2'b11};
      read_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sv_rd_en <= 1'b0;
      sv_addr  <= '0;
    end else begin
      sv_rd_en <= read_go;
      if (read_go) begin
        sv_addr <= read_address;
      end
    end
  end

  // ==========================================================================
  // Read data return
  // ==========================================================================

  logic [2:0] return_valid;
  logic [2:0] return_first;
  logic       issued_first;
  logic       word_valid;
  logic       word_first;
  logic [255:0] word;

  always_ff @(posedge clk) begin
    if (read_go) begin
      issued_first <= read_first;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= '0;
      word_valid   <= 1'b0;
    end else begin
      return_valid <= {return_valid[1:0], sv_rd_en};
      word_valid   <= return_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    return_first <= {return_first[1:0], issued_first};
    word_first   <= return_first[2];
  end

  assign pipe_busy = sv_rd_en || (|return_valid) || word_valid;

  // The first K=7 word is shifted so that the start step sits in slot 3.
  logic [1:0] first_shift;

  assign first_shift = 2'd3 - job_top_slot;

  always_ff @(posedge clk) begin
    if (return_valid[2]) begin
      for (int part = 0; part < 8; part++) begin
        if (return_first[2] && !job_k9) begin
          word[32*part +: 32] <= sv_data[32*part +: 32] << {first_shift, 3'b000};
        end else begin
          word[32*part +: 32] <= sv_data[32*part +: 32];
        end
      end
    end
  end

  // ==========================================================================
  // Trace steps
  // ==========================================================================

  logic [7:0] trace_state;
  logic [7:0] state_in;
  logic [9:0] trace_step;

  assign state_in = word_first ? job_init : trace_state;

  // K=7, four steps per word
  logic [63:0] slot_decision [4];
  logic        decision0;
  logic        decision1;
  logic        decision2;
  logic        decision3;
  logic [1:0]  candidate1;
  logic [3:0]  candidate2;
  logic [7:0]  candidate3;
  logic [1:0]  steps_minus1;
  logic [5:0]  state_k7;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      for (int state = 0; state < 64; state++) begin
        slot_decision[slot][state] = word[32*(state/8) + 8*slot + state%8];
      end
    end
  end

  // Later steps look up every possible index in parallel and select with the
  // decisions just found, to keep the four-step chain short.
  assign decision0  = slot_decision[3][state_in[5:0]];
  assign candidate1 = slot_decision[2][{state_in[4:0], 1'b0} +: 2];
  assign decision1  = candidate1[decision0];
  assign candidate2 = slot_decision[1][{state_in[3:0], 2'b00} +: 4];
  assign decision2  = candidate2[{decision0, decision1}];
  assign candidate3 = slot_decision[0][{state_in[2:0], 3'b000} +: 8];
  assign decision3  = candidate3[{decision0, decision1, decision2}];

  assign steps_minus1 = word_first ? job_top_slot : 2'd3;

  always_comb begin
    case (steps_minus1)
      2'd0:    state_k7 = {state_in[4:0], decision0};
      2'd1:    state_k7 = {state_in[3:0], decision0, decision1};
      2'd2:    state_k7 = {state_in[2:0], decision0, decision1, decision2};
      default: state_k7 = {state_in[1:0], decision0, decision1, decision2, decision3};
    endcase
  end

  // K=9, one step per word
  logic [7:0] decision_index;
  logic [7:0] state_k9;

  assign decision_index = {state_in[7:5], state_in[3:2], state_in[4], state_in[1:0]};
  assign state_k9       = {state_in[6:0], word[decision_index]};

  always_ff @(posedge clk) begin
    if (job_start) begin
      trace_step <= window_job ? window_top : head_last;
    end else if (word_valid) begin
      trace_state <= job_k9 ? state_k9 : {2'b00, state_k7};
      trace_step  <= job_k9 ? trace_step - 10'd1 : {trace_step[9:2] - 8'd1, 2'b11};
    end
  end

  // ==========================================================================
  // Decoded bits
  // ==========================================================================

  // The bit of a step is the top bit of the state after it, so a K=7 word
  // gives its bits straight from the state entering it.
  logic [3:0] mask_k7;
  logic [3:0] mask_k9;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      mask_k7[slot] = (2'(slot) <= trace_step[1:0]) && ({trace_step[9:2], 2'(slot)} <= job_out_high);
      mask_k9[slot] = (2'(slot) == trace_step[1:0]) && (trace_step <= job_out_high);
    end
  end

  assign bit_mask   = job_k9 ? mask_k9 : mask_k7;
  assign bit_write  = word_valid && (|bit_mask);
  assign bit_nibble = job_k9 ? trace_step[9:2] : trace_step[9:2] - 8'd8;
  assign bit_data   = job_k9 ? {4{state_in[7]}} : state_in[5:2] >> (2'd3 - trace_step[1:0]);

  assign active = (|entry_valid) || (job_state != JOB_IDLE) || landed_write;

endmodule
