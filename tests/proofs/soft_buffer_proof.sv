// ----------------------------------------------------------------------------
// soft_buffer_proof.sv
// Soft buffer read position under trellis control
// ----------------------------------------------------------------------------

module soft_buffer_proof #(
  parameter bit RATE13 = 1'b0
) (
  input logic         clk,
  input logic         reset,

  // Block queue and sample link
  input logic         next_valid,
  input logic         next_k9,
  input logic         next_rate13,
  input logic [9:0]   next_last_step,
  input logic         beat_valid,
  input logic [127:0] beat_data,

  // Traceback
  input logic         queue_full,
  input logic         queue_empty,
  input logic         queue_k9,
  input logic         queue_entry,
  input logic         release_valid,
  input logic [9:0]   release_words
);

  // ==========================================================================
  // Units as vit_ctrl connects them
  // ==========================================================================

  logic step_rate13;
  logic step_ready;
  logic step_take;
  logic step_last;

  vit_soft_buffer u_soft_buffer (
    .clk         (clk),
    .reset       (reset),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_ready  (),
    .step_rate13 (step_rate13),
    .step_ready  (step_ready),
    .step_take   (step_take),
    .step_last   (step_last),
    .soft0       (),
    .soft1       (),
    .soft2       ()
  );

  vit_trellis_ctrl u_trellis_ctrl (
    .clk            (clk),
    .reset          (reset),
    .next_valid     (next_valid),
    .next_k9        (next_k9),
    .next_rate13    (next_rate13),
    .next_last_step (next_last_step),
    .next_take      (),
    .step_rate13    (step_rate13),
    .step_ready     (step_ready),
    .step_take      (step_take),
    .step_last      (step_last),
    .queue_full     (queue_full),
    .queue_empty    (queue_empty),
    .queue_k9       (queue_k9),
    .queue_entry    (queue_entry),
    .push           (),
    .push_k9        (),
    .push_last_step (),
    .push_base      (),
    .release_valid  (release_valid),
    .release_words  (release_words),
    .metric_load    (),
    .acs_en         (),
    .acs_init       (),
    .acs_k9         (),
    .acs_rate13     (),
    .acs_slot       (),
    .sv_wr_en       (),
    .sv_wr_addr     (),
    .command_last   (),
    .command_entry  (),
    .active         ()
  );

  // ==========================================================================
  // Property
  // ==========================================================================

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The only assumption: the engine leaves power-up in reset. Reset may return at any
  // later cycle, and every other input is free, which covers what vit_ctrl drives.
  always_comb begin
    if (!started) begin
      assume (reset);
    end
  end

  // At rate 1/2 a step crosses into the next slot only from byte 15, so where this
  // holds that compare never changes step_ready
  always_comb begin
    if (started) begin
      assert (!(step_rate13 == RATE13 && u_soft_buffer.read_byte == 4'd15));
    end
  end

endmodule
