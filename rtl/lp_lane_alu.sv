// ----------------------------------------------------------------------------
// lp_lane_alu.sv
// Saturating complex add and subtract of one lane
// ----------------------------------------------------------------------------

module lp_lane_alu (
  input  logic        clk,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic        subtract,
  output logic [31:0] result
);

  function automatic logic [15:0] add_saturate(input logic [15:0] left,
                                               input logic [15:0] right,
                                               input logic        negate);
    logic [16:0] sum;
    sum = {left[15], left} + (negate ? ~{right[15], right} : {right[15], right}) + 17'(negate);
    if (sum[16] == sum[15]) begin
      add_saturate = sum[15:0];
    end else begin
      add_saturate = {sum[16], {15{~sum[16]}}};
    end
  endfunction

  always_ff @(posedge clk) begin
    result[15:0]  <= add_saturate(operand_a[15:0], operand_b[15:0], subtract);
    result[31:16] <= add_saturate(operand_a[31:16], operand_b[31:16], subtract);
  end

endmodule
