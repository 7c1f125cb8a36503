// ----------------------------------------------------------------------------
// vit_bit_buffer.sv
// Decoded bit buffer and result beats
// ----------------------------------------------------------------------------

module vit_bit_buffer (
  input  logic         clk,
  input  logic         reset,

  // Bits from traceback
  input  logic         write_en,
  input  logic [7:0]   write_nibble,
  input  logic [3:0]   write_mask,
  input  logic [3:0]   write_data,

  // Block progress
  input  logic         open,
  input  logic [9:0]   open_bits,
  input  logic         ready_update,
  input  logic [3:0]   ready_beats,
  input  logic         ready_all,
  output logic         idle,

  // Result beats
  output logic         res_valid,
  output logic [127:0] res_data,
  output logic         res_last,
  input  logic         res_ready
);

  // ==========================================================================
  // Bit storage
  // ==========================================================================

  logic [1023:0] bits;

  always_ff @(posedge clk) begin
    if (write_en) begin
      for (int position = 0; position < 4; position++) begin
        if (write_mask[position]) begin
          bits[{write_nibble, 2'(position)}] <= write_data[position];
        end
      end
    end
  end

  // ==========================================================================
  // Beat sequencing
  // ==========================================================================

  logic       block_open;
  logic [9:0] block_bits;
  logic [3:0] beat;
  logic [3:0] beats_ready;
  logic       all_ready;
  logic [3:0] beat_count;
  logic       beat_available;
  logic       beat_last;
  logic       beat_load;

  assign beat_count     = 4'(({1'b0, block_bits} + 11'd127) >> 7);
  assign beat_last      = beat == beat_count - 4'd1;
  assign beat_available = block_open && (beat < beats_ready || all_ready);
  assign beat_load      = beat_available && (!res_valid || res_ready);
  assign idle           = !block_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      block_open  <= 1'b0;
      beat        <= '0;
      beats_ready <= '0;
      all_ready   <= 1'b0;
    end else begin
      if (open) begin
        block_open  <= 1'b1;
        beat        <= '0;
        beats_ready <= '0;
        all_ready   <= 1'b0;
      end else begin
        if (ready_update) begin
          beats_ready <= ready_beats;
          all_ready   <= ready_all;
        end
        if (beat_load) begin
          beat <= beat + 4'd1;
          if (beat_last) begin
            block_open <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open) begin
      block_bits <= open_bits;
    end
  end

  // ==========================================================================
  // Result register
  // ==========================================================================

  // Bits past the end of a block are stale, so the last beat is padded with
  // zeros here.
  logic [127:0] beat_mask;

  always_comb begin
    for (int position = 0; position < 128; position++) begin
      beat_mask[position] = !beat_last || (block_bits[6:0] == 7'd0) || (7'(position) < block_bits[6:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
      res_last  <= 1'b0;
    end else if (beat_load) begin
      res_valid <= 1'b1;
      res_last  <= beat_last;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      res_data <= bits[{beat[2:0], 7'd0} +: 128] & beat_mask;
    end
  end

endmodule
