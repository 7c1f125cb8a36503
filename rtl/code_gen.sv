// ----------------------------------------------------------------------------
// code_gen.sv
// Scrambling and channelization chip generator
// ----------------------------------------------------------------------------

module code_gen
  import ve_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                restart,
  input  logic [17:0]                         x_init,
  input  logic [17:0]                         y_init,
  input  logic [11*CORRELATORS_PER_LANE-1:0]  code_cfg,
  input  logic                                dsp_valid,
  input  logic                                dsp_half,
  output logic [31:0]                         scr_chips,
  output logic [32*CORRELATORS_PER_LANE-1:0]  ovsf_chips
);

  localparam int N = CORRELATORS_PER_LANE;

  // Chips of one register step, plus the 18 bits of the next state
  localparam int SEQUENCE = 32 + 18;

  logic [17:0]       x_q;
  logic [17:0]       y_q;
  logic [3:0]        step_q;
  logic [11*N-1:0]   code_q;

  // --------------------------------------------------------------------------
  // State of this register step
  // --------------------------------------------------------------------------

  logic [17:0]       x_base;
  logic [17:0]       y_base;
  logic [3:0]        step_base;
  logic [11*N-1:0]   code_base;

  assign x_base    = restart ? x_init : x_q;
  assign y_base    = restart ? y_init : y_q;
  assign step_base = restart ? 4'd0 : step_q;
  assign code_base = restart ? code_cfg : code_q;

  // --------------------------------------------------------------------------
  // Gold code sequences
  // --------------------------------------------------------------------------

  function automatic logic [SEQUENCE-1:0] extend_x(input logic [17:0] state);
    logic [SEQUENCE-1:0] sequence_bits;
    sequence_bits[17:0] = state;
    for (int k = 18; k < SEQUENCE; k++) begin
      sequence_bits[k] = sequence_bits[k-18] ^ sequence_bits[k-11];
    end
    return sequence_bits;
  endfunction

  function automatic logic [SEQUENCE-1:0] extend_y(input logic [17:0] state);
    logic [SEQUENCE-1:0] sequence_bits;
    sequence_bits[17:0] = state;
    for (int k = 18; k < SEQUENCE; k++) begin
      sequence_bits[k] = sequence_bits[k-18] ^ sequence_bits[k-13] ^ sequence_bits[k-11] ^ sequence_bits[k-8];
    end
    return sequence_bits;
  endfunction

  logic [SEQUENCE-1:0] x_sequence;
  logic [SEQUENCE-1:0] y_sequence;

  assign x_sequence = extend_x(x_base);
  assign y_sequence = extend_y(y_base);

  // Lane l takes chip 2l in the first half and 2l + 1 in the second
  always_comb begin
    int t;
    for (int l = 0; l < 16; l++) begin
      t = 2 * l + int'(dsp_half);
      scr_chips[2*l]   = x_sequence[t] ^ y_sequence[t];
      scr_chips[2*l+1] = x_sequence[t+4] ^ x_sequence[t+6] ^ x_sequence[t+15]
                       ^ y_sequence[t+5] ^ y_sequence[t+6] ^ y_sequence[t+8] ^ y_sequence[t+9]
                       ^ y_sequence[t+10] ^ y_sequence[t+11] ^ y_sequence[t+12] ^ y_sequence[t+13]
                       ^ y_sequence[t+14] ^ y_sequence[t+15];
    end
  end

  // --------------------------------------------------------------------------
  // Channelization rotations
  // --------------------------------------------------------------------------

  // Chip index bits: [0] half, [4:1] lane, [8:5] register step
  always_comb begin
    logic [8:0] mask;
    logic [1:0] rotation;
    logic       step_parity;
    logic       parity;
    for (int k = 0; k < N; k++) begin
      mask        = code_base[11*k +: 9];
      rotation    = code_base[11*k+9 +: 2];
      step_parity = (^(step_base & mask[8:5])) ^ (dsp_half & mask[0]);
      for (int l = 0; l < 16; l++) begin
        parity                       = step_parity ^ (^(4'(l) & mask[4:1]));
        ovsf_chips[2*(l*N+k) +: 2]   = {rotation[1] ^ parity, rotation[0]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stream state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      x_q    <= 18'h00001;
      y_q    <= 18'h3FFFF;
      step_q <= '0;
    end else if (dsp_valid && dsp_half) begin
      x_q    <= x_sequence[SEQUENCE-1:32];
      y_q    <= y_sequence[SEQUENCE-1:32];
      step_q <= step_base + 4'd1;
    end else if (restart) begin
      x_q    <= x_init;
      y_q    <= y_init;
      step_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      code_q <= '0;
    end else if (restart) begin
      code_q <= code_cfg;
    end
  end

endmodule
