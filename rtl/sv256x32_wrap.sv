// ----------------------------------------------------------------------------
// sv256x32_wrap.sv
// Survivor macro with BIST muxes and bypass
// ----------------------------------------------------------------------------

module sv256x32_wrap (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wr_data,
  output logic [31:0] rd_data,
  input  logic        bist_en,
  input  logic        bist_op_en,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail
);

  // --------------------------------------------------------------------------
  // Macro pins
  // --------------------------------------------------------------------------

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [31:0] macro_wd;
  logic [31:0] macro_rd;

  assign macro_ce   = bist_en ? bist_op_en : en;
  assign macro_we   = bist_en ? bist_we : we;
  assign macro_addr = bist_en ? bist_addr : addr;
  assign macro_wd   = bist_en ? {32{bist_data}} : wr_data;

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wd),
    .rd_out  (macro_rd)
  );

  // --------------------------------------------------------------------------
  // Test bypass
  // --------------------------------------------------------------------------

  logic [9:0]  bypass_control_q;
  logic [31:0] bypass_data_q;

  always_ff @(posedge clk) begin
    bypass_control_q <= {macro_ce, macro_we, macro_addr};
    bypass_data_q    <= macro_wd;
  end

  assign rd_data = test_mode ? (bypass_data_q ^ {22'd0, bypass_control_q}) : macro_rd;

  // --------------------------------------------------------------------------
  // Read compare
  // --------------------------------------------------------------------------

  logic check_q;
  logic expect_q;
  logic mismatch_q;
  logic fail_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      check_q <= 1'b0;
    end else begin
      check_q <= bist_en & bist_op_en & ~bist_we;
    end
  end

  always_ff @(posedge clk) begin
    expect_q <= bist_data;
  end

  always_ff @(posedge clk) begin
    if (reset || bist_clear) begin
      mismatch_q <= 1'b0;
    end else begin
      mismatch_q <= check_q & (|(macro_rd ^ {32{expect_q}}));
    end
  end

  // Sticky fail
  always_ff @(posedge clk) begin
    if (reset || bist_clear) begin
      fail_q <= 1'b0;
    end else if (mismatch_q) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q;

endmodule
