// ----------------------------------------------------------------------------
// perm_net.sv
// Four-stage butterfly permute network
// ----------------------------------------------------------------------------

module perm_net #(
  parameter int TAG_BITS = 8
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                in_valid,
  input  logic [511:0]        in_data,
  input  logic [31:0]         ctrl,
  input  logic [TAG_BITS-1:0] in_tag,
  output logic                out_valid,
  output logic [511:0]        out_data,
  output logic [TAG_BITS-1:0] out_tag
);

  // Stage s pairs element i with i ^ (1 << s) and swaps pair j when swap[j] is set.
  function automatic logic [511:0] butterfly(input logic [511:0] data, input logic [7:0] swap, input int s);
    logic [511:0] result;
    logic [3:0]   element;
    logic [3:0]   partner;
    logic [3:0]   lower;
    logic [2:0]   pair;
    for (int i = 0; i < 16; i++) begin
      element = 4'(i);
      partner = element ^ (4'd1 << s);
      lower   = element & ~(4'd1 << s);
      pair    = 3'(((lower >> (s + 1)) << s) | (lower & ((4'd1 << s) - 4'd1)));
      result[32*i +: 32] = swap[pair] ? data[32*partner +: 32] : data[32*i +: 32];
    end
    return result;
  endfunction

  logic [3:0]          valid_q;
  logic [511:0]        data0_q;
  logic [511:0]        data1_q;
  logic [511:0]        data2_q;
  logic [511:0]        data3_q;
  logic [31:8]         ctrl0_q;
  logic [31:16]        ctrl1_q;
  logic [31:24]        ctrl2_q;
  logic [TAG_BITS-1:0] tag0_q;
  logic [TAG_BITS-1:0] tag1_q;
  logic [TAG_BITS-1:0] tag2_q;
  logic [TAG_BITS-1:0] tag3_q;

  // --------------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[2:0], in_valid};
    end
  end

  // --------------------------------------------------------------------------
  // Stages
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (in_valid) begin
      data0_q <= butterfly(in_data, ctrl[7:0], 0);
      ctrl0_q <= ctrl[31:8];
      tag0_q  <= in_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q[0]) begin
      data1_q <= butterfly(data0_q, ctrl0_q[15:8], 1);
      ctrl1_q <= ctrl0_q[31:16];
      tag1_q  <= tag0_q;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q[1]) begin
      data2_q <= butterfly(data1_q, ctrl1_q[23:16], 2);
      ctrl2_q <= ctrl1_q[31:24];
      tag2_q  <= tag1_q;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q[2]) begin
      data3_q <= butterfly(data2_q, ctrl2_q[31:24], 3);
      tag3_q  <= tag2_q;
    end
  end

  assign out_valid = valid_q[3];
  assign out_data  = data3_q;
  assign out_tag   = tag3_q;

endmodule
