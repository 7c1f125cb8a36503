// ----------------------------------------------------------------------------
// rf64x64_wrap.sv
// Register bank macro with BIST muxes and bypass
// ----------------------------------------------------------------------------

module rf64x64_wrap (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        bist_en,
  input  logic        bist_op_en,
  input  logic        bist_we,
  input  logic [5:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail
);

  // --------------------------------------------------------------------------
  // Macro pins
  // --------------------------------------------------------------------------

  logic        macro_ren;
  logic [5:0]  macro_raddr;
  logic [63:0] macro_rdata;
  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;

  assign macro_ren   = bist_en ? (bist_op_en & ~bist_we) : rd_en;
  assign macro_raddr = bist_en ? bist_addr : rd_addr;
  assign macro_wen   = bist_en ? (bist_op_en & bist_we) : wr_en;
  assign macro_waddr = bist_en ? bist_addr : wr_addr;
  assign macro_wdata = bist_en ? {64{bist_data}} : wr_data;
  assign macro_wmask = '1;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (macro_rdata),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask)
  );

  // --------------------------------------------------------------------------
  // Test bypass
  // --------------------------------------------------------------------------

  logic [6:0]  bypass_read_q;
  logic [6:0]  bypass_write_q;
  logic [63:0] bypass_data_q;

  // Read clock group
  always_ff @(posedge clk) begin
    bypass_read_q <= {macro_ren, macro_raddr};
  end

  // Write clock group
  // The data flops take the masked word, which is what the macro would store.
  always_ff @(posedge clk) begin
    bypass_write_q <= {macro_wen, macro_waddr};
    bypass_data_q  <= macro_wdata & macro_wmask;
  end

  assign rd_data = test_mode ? (bypass_data_q ^ {50'd0, bypass_write_q, bypass_read_q}) : macro_rdata;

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
      mismatch_q <= check_q & (|(macro_rdata ^ {64{expect_q}}));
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
