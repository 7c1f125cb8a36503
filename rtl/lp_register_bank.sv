// ----------------------------------------------------------------------------
// lp_register_bank.sv
// Register banks, operand registers and write pipelines
// ----------------------------------------------------------------------------

module lp_register_bank
  import ve_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_open,
  input  logic        scan_en,
  input  logic        test_mode,

  // Read and operand load, stage 1
  input  logic [1:0]  read_en_s1,
  input  logic [5:0]  read_addr0_s1,
  input  logic [5:0]  read_addr1_s1,
  input  logic        opa_en_s1,
  input  logic        opa_bank_s1,
  input  logic        opb_en_s1,
  input  logic        opb_bank_s1,
  output logic [63:0] operand_a,
  output logic [63:0] operand_b,

  // Write commands, stage 1
  input  logic [1:0]  write_en_s1,
  input  logic [5:0]  write_addr0_s1,
  input  logic [5:0]  write_addr1_s1,
  input  logic [1:0]  write_source0_s1,
  input  logic [1:0]  write_source1_s1,
  input  logic [3:0]  write_hold0_s1,
  input  logic [3:0]  write_hold1_s1,

  // Write data, each valid in the cycle its source writes
  input  logic [63:0] external_data,
  input  logic [63:0] alu_data,
  input  logic [63:0] acc_data,
  input  logic [63:0] hold_data0,
  input  logic [63:0] hold_data1,
  output logic [1:0]  hold_read_s2,
  output logic [3:0]  hold_index0_s2,
  output logic [3:0]  hold_index1_s2,

  // Memory test
  input  logic        bist_en,
  input  logic        bist_op_en,
  input  logic        bist_we,
  input  logic [5:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

  logic [5:0]  read_addr      [2];
  logic [5:0]  write_addr_s1  [2];
  logic [1:0]  write_source_s1 [2];
  logic [3:0]  write_hold_s1  [2];
  logic [63:0] hold_data      [2];
  logic [3:0]  hold_index_s2  [2];
  logic [63:0] read_data      [2];

  assign read_addr[0]       = read_addr0_s1;
  assign read_addr[1]       = read_addr1_s1;
  assign write_addr_s1[0]   = write_addr0_s1;
  assign write_addr_s1[1]   = write_addr1_s1;
  assign write_source_s1[0] = write_source0_s1;
  assign write_source_s1[1] = write_source1_s1;
  assign write_hold_s1[0]   = write_hold0_s1;
  assign write_hold_s1[1]   = write_hold1_s1;
  assign hold_data[0]       = hold_data0;
  assign hold_data[1]       = hold_data1;
  assign hold_index0_s2     = hold_index_s2[0];
  assign hold_index1_s2     = hold_index_s2[1];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank

    // ------------------------------------------------------------------------
    // Write pipeline
    // ------------------------------------------------------------------------
    // A write leaves the pipeline at the stage of its source: external data
    // at 1, hold at 3, lane ALU at 4, accumulator at 7.
    logic       valid_s2;
    logic       valid_s3;
    logic       valid_s4;
    logic       valid_s5;
    logic       valid_s6;
    logic       valid_s7;
    logic [1:0] source_s2;
    logic [1:0] source_s3;
    logic       from_alu_s4;
    logic [5:0] addr_s2;
    logic [5:0] addr_s3;
    logic [5:0] addr_s4;
    logic [5:0] addr_s5;
    logic [5:0] addr_s6;
    logic [5:0] addr_s7;
    logic       external_s1;
    logic       hold_s3;
    logic       alu_s4;

    always_ff @(posedge clk) begin
      if (reset) begin
        valid_s2 <= 1'b0;
        valid_s3 <= 1'b0;
        valid_s4 <= 1'b0;
        valid_s5 <= 1'b0;
        valid_s6 <= 1'b0;
        valid_s7 <= 1'b0;
      end else begin
        valid_s2 <= write_en_s1[bank] && write_source_s1[bank] != WR_EXT;
        valid_s3 <= valid_s2;
        valid_s4 <= valid_s3 && source_s3 != WR_HOLD;
        valid_s5 <= valid_s4 && !from_alu_s4;
        valid_s6 <= valid_s5;
        valid_s7 <= valid_s6;
      end
    end

    always_ff @(posedge clk) begin
      source_s2            <= write_source_s1[bank];
      addr_s2              <= write_addr_s1[bank];
      hold_index_s2[bank]  <= write_hold_s1[bank];
      source_s3            <= source_s2;
      addr_s3              <= addr_s2;
      from_alu_s4          <= source_s3 == WR_ALU;
      addr_s4              <= addr_s3;
      addr_s5              <= addr_s4;
      addr_s6              <= addr_s5;
      addr_s7              <= addr_s6;
    end

    assign hold_read_s2[bank] = valid_s2 && source_s2 == WR_HOLD;

    // ------------------------------------------------------------------------
    // Write source select
    // ------------------------------------------------------------------------
    // The sequencer never lets two sources reach one bank in the same cycle
    logic        macro_write_en;
    logic [5:0]  macro_write_addr;
    logic [63:0] macro_write_data;

    assign external_s1 = write_en_s1[bank] && write_source_s1[bank] == WR_EXT;
    assign hold_s3     = valid_s3 && source_s3 == WR_HOLD;
    assign alu_s4      = valid_s4 && from_alu_s4;

    assign macro_write_en = external_s1 | hold_s3 | alu_s4 | valid_s7;

    always_comb begin
      if (external_s1) begin
        macro_write_addr = write_addr_s1[bank];
        macro_write_data = external_data;
      end else if (hold_s3) begin
        macro_write_addr = addr_s3;
        macro_write_data = hold_data[bank];
      end else if (alu_s4) begin
        macro_write_addr = addr_s4;
        macro_write_data = alu_data;
      end else begin
        macro_write_addr = addr_s7;
        macro_write_data = acc_data;
      end
    end

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------
    rf64x64_wrap u_bank (
      .clk        (clk),
      .reset      (reset),
      .test_mode  (test_mode),
      .rd_en      (read_en_s1[bank]),
      .rd_addr    (read_addr[bank]),
      .rd_data    (read_data[bank]),
      .wr_en      (macro_write_en),
      .wr_addr    (macro_write_addr),
      .wr_data    (macro_write_data),
      .bist_en    (bist_en),
      .bist_op_en (bist_op_en),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_clear (bist_clear),
      .bist_fail  (bist_fail[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Operand registers
  // --------------------------------------------------------------------------
  logic opa_en_s2;
  logic opa_bank_s2;
  logic opb_en_s2;
  logic opb_bank_s2;

  always_ff @(posedge clk) begin
    if (reset) begin
      opa_en_s2 <= 1'b0;
      opb_en_s2 <= 1'b0;
    end else begin
      opa_en_s2 <= opa_en_s1;
      opb_en_s2 <= opb_en_s1;
    end
  end

  always_ff @(posedge clk) begin
    opa_bank_s2 <= opa_bank_s1;
    opb_bank_s2 <= opb_bank_s1;
  end

  // Operands hold until loaded again, by a gate each
  logic opa_clk;
  logic opb_clk;

  clock_gate u_opa_gate (
    .clk     (clk),
    .en      (opa_en_s2 | reset_open),
    .test_en (scan_en),
    .gclk    (opa_clk)
  );

  clock_gate u_opb_gate (
    .clk     (clk),
    .en      (opb_en_s2 | reset_open),
    .test_en (scan_en),
    .gclk    (opb_clk)
  );

  always_ff @(posedge opa_clk) begin
    operand_a <= read_data[opa_bank_s2];
  end

  always_ff @(posedge opb_clk) begin
    operand_b <= read_data[opb_bank_s2];
  end

endmodule
