// ----------------------------------------------------------------------------
// lp_mac_lane.sv
// Complex multiply-accumulate lane with accumulator read-out
// ----------------------------------------------------------------------------

module lp_mac_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_open,
  input  logic        scan_en,
  input  logic        active,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic        conj_s4,
  input  logic        accumulate_s5,
  input  logic        clear_s5,
  input  logic [1:0]  acc_s5,
  input  logic [5:0]  shift_s5,
  output logic [31:0] read_data
);

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------
  // The pipeline registers load on every open cycle, since the stage valid
  // bits outside decide which values are used.
  logic pipeline_clk;

  clock_gate u_pipeline_gate (
    .clk     (clk),
    .en      (active | reset_open),
    .test_en (scan_en),
    .gclk    (pipeline_clk)
  );

  // --------------------------------------------------------------------------
  // Multiply, first stage
  // --------------------------------------------------------------------------
  // Each 16x16 product is split on the low byte of b, so a stage holds a
  // 16x9 and a 16x8 array. The halves are joined in the second stage.
  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [15:0] b_i;
  logic signed [15:0] b_q;

  assign a_i = operand_a[15:0];
  assign a_q = operand_a[31:16];
  assign b_i = operand_b[15:0];
  assign b_q = operand_b[31:16];

  logic signed [23:0] ii_low_s4;
  logic signed [23:0] ii_high_s4;
  logic signed [23:0] qq_low_s4;
  logic signed [23:0] qq_high_s4;
  logic signed [23:0] iq_low_s4;
  logic signed [23:0] iq_high_s4;
  logic signed [23:0] qi_low_s4;
  logic signed [23:0] qi_high_s4;

  always_ff @(posedge pipeline_clk) begin
    ii_low_s4  <= 24'(a_i * $signed({1'b0, b_i[7:0]}));
    ii_high_s4 <= 24'(a_i * $signed(b_i[15:8]));
    qq_low_s4  <= 24'(a_q * $signed({1'b0, b_q[7:0]}));
    qq_high_s4 <= 24'(a_q * $signed(b_q[15:8]));
    iq_low_s4  <= 24'(a_i * $signed({1'b0, b_q[7:0]}));
    iq_high_s4 <= 24'(a_i * $signed(b_q[15:8]));
    qi_low_s4  <= 24'(a_q * $signed({1'b0, b_i[7:0]}));
    qi_high_s4 <= 24'(a_q * $signed(b_i[15:8]));
  end

  // --------------------------------------------------------------------------
  // Multiply, second stage
  // --------------------------------------------------------------------------
  logic signed [32:0] ii_product;
  logic signed [32:0] qq_product;
  logic signed [32:0] iq_product;
  logic signed [32:0] qi_product;
  logic signed [32:0] real_s5;
  logic signed [32:0] imag_s5;

  assign ii_product = 33'(ii_high_s4) * 33'sd256 + 33'(ii_low_s4);
  assign qq_product = 33'(qq_high_s4) * 33'sd256 + 33'(qq_low_s4);
  assign iq_product = 33'(iq_high_s4) * 33'sd256 + 33'(iq_low_s4);
  assign qi_product = 33'(qi_high_s4) * 33'sd256 + 33'(qi_low_s4);

  // conj(b) negates b_q, which is applied to the products
  always_ff @(posedge pipeline_clk) begin
    if (conj_s4) begin
      real_s5 <= ii_product + qq_product;
      imag_s5 <= qi_product - iq_product;
    end else begin
      real_s5 <= ii_product - qq_product;
      imag_s5 <= qi_product + iq_product;
    end
  end

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------
  logic signed [39:0] acc_i [4];
  logic signed [39:0] acc_q [4];
  logic signed [39:0] selected_i;
  logic signed [39:0] selected_q;
  logic signed [39:0] sum_i;
  logic signed [39:0] sum_q;

  assign selected_i = acc_i[acc_s5];
  assign selected_q = acc_q[acc_s5];
  assign sum_i      = (clear_s5 ? 40'sd0 : selected_i) + 40'(real_s5);
  assign sum_q      = (clear_s5 ? 40'sd0 : selected_q) + 40'(imag_s5);

  // One gate per accumulator in place of a load enable. A register loads
  // zero when its gate is open only for reset, which keeps it cleared.
  for (genvar index = 0; index < 4; index++) begin : g_acc
    logic load;
    logic acc_clk;

    assign load = accumulate_s5 && acc_s5 == 2'(index) && !reset;

    clock_gate u_acc_gate (
      .clk     (clk),
      .en      (load | reset_open),
      .test_en (scan_en),
      .gclk    (acc_clk)
    );

    logic signed [39:0] value_i;
    logic signed [39:0] value_q;

    always_ff @(posedge acc_clk) begin
      value_i <= load ? sum_i : 40'sd0;
      value_q <= load ? sum_q : 40'sd0;
    end

    assign acc_i[index] = value_i;
    assign acc_q[index] = value_q;
  end

  // --------------------------------------------------------------------------
  // Read-out: round, shift, saturate
  // --------------------------------------------------------------------------
  // The value is widened by one bit and shifted by the full amount first.
  // Adding the bit that falls out last then gives round-half-up, so the
  // rounding adder sits in the second stage, away from the shifter.
  logic signed [40:0] scaled_i_s6;
  logic signed [40:0] scaled_q_s6;

  always_ff @(posedge pipeline_clk) begin
    scaled_i_s6 <= $signed({selected_i, 1'b0}) >>> shift_s5;
    scaled_q_s6 <= $signed({selected_q, 1'b0}) >>> shift_s5;
  end

  function automatic logic [15:0] round_saturate(input logic [40:0] scaled);
    logic [39:0] rounded;
    rounded = scaled[40:1] + 40'(scaled[0]);
    if (rounded[39:15] == {25{rounded[39]}}) begin
      round_saturate = rounded[15:0];
    end else begin
      round_saturate = {rounded[39], {15{~rounded[39]}}};
    end
  endfunction

  always_ff @(posedge pipeline_clk) begin
    read_data <= {round_saturate(scaled_q_s6), round_saturate(scaled_i_s6)};
  end

endmodule
