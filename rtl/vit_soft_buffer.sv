// ----------------------------------------------------------------------------
// vit_soft_buffer.sv
// Three-beat soft value buffer with clipping
// ----------------------------------------------------------------------------

module vit_soft_buffer (
  input  logic         clk,
  input  logic         reset,

  // Beats from the sample link
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  output logic         beat_ready,

  // Trellis step
  input  logic         step_rate13,
  output logic         step_ready,
  input  logic         step_take,
  input  logic         step_last,
  output logic [5:0]   soft0,
  output logic [5:0]   soft1,
  output logic [5:0]   soft2
);

  // ==========================================================================
  // Slot storage
  // ==========================================================================

  logic [127:0] slot_data [3];
  logic [2:0]   slot_full;
  logic [1:0]   write_slot;
  logic [1:0]   read_slot;
  logic [3:0]   read_byte;

  function automatic logic [1:0] following(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  function automatic logic [5:0] clip(input logic [7:0] value);
    if (value[7:5] == 3'b000 || value[7:5] == 3'b111) begin
      return value[5:0];
    end
    return value[7] ? 6'b100000 : 6'b011111;
  endfunction

  assign beat_ready = !slot_full[write_slot];

  // Step availability
  logic [1:0] next_slot;
  logic       crossing;

  assign next_slot  = following(read_slot);
  assign crossing   = step_rate13 ? (read_byte >= 4'd14) : (read_byte == 4'd15);
  assign step_ready = slot_full[read_slot] && (!crossing || slot_full[next_slot]);

  // Read position after the step
  logic [4:0] byte_sum;
  logic [1:0] middle_slot;
  logic       skip_rest;
  logic [2:0] free_mask;

  assign byte_sum    = {1'b0, read_byte} + (step_rate13 ? 5'd3 : 5'd2);
  assign middle_slot = byte_sum[4] ? next_slot : read_slot;
  assign skip_rest   = step_last && (byte_sum[3:0] != 4'd0);

  // A block's last beat is padded, so its remaining bytes are dropped and the
  // next block starts on a fresh slot.
  always_comb begin
    free_mask = 3'b000;
    if (step_take && byte_sum[4]) begin
      free_mask[read_slot] = 1'b1;
    end
    if (step_take && skip_rest) begin
      free_mask[middle_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_ready) begin
      slot_data[write_slot] <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_full  <= 3'b000;
      write_slot <= 2'd0;
      read_slot  <= 2'd0;
      read_byte  <= 4'd0;
    end else begin
      slot_full <= slot_full & ~free_mask;
      if (beat_valid && beat_ready) begin
        slot_full[write_slot] <= 1'b1;
        write_slot            <= following(write_slot);
      end

      if (step_take && skip_rest) begin
        read_slot <= following(middle_slot);
        read_byte <= 4'd0;
      end else if (step_take) begin
        read_slot <= middle_slot;
        read_byte <= byte_sum[3:0];
      end
    end
  end

  // ==========================================================================
  // Soft value extraction
  // ==========================================================================

  logic [255:0] window;

  assign window = {slot_data[next_slot], slot_data[read_slot]};

  logic [7:0] bit_offset;

  assign bit_offset = {1'b0, read_byte, 3'b000};

  assign soft0 = clip(window[bit_offset +: 8]);
  assign soft1 = clip(window[bit_offset + 8'd8 +: 8]);
  assign soft2 = clip(window[bit_offset + 8'd16 +: 8]);

endmodule
