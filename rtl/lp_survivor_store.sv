// ----------------------------------------------------------------------------
// lp_survivor_store.sv
// Survivor macros A and B with traceback read register
// ----------------------------------------------------------------------------

module lp_survivor_store (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_open,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        write_en_s1,
  input  logic [8:0]  write_addr_s1,
  input  logic [31:0] write_data,
  input  logic        read_en_s1,
  input  logic [8:0]  read_addr_s1,
  output logic [31:0] read_data,
  input  logic        bist_en,
  input  logic        bist_op_en,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

  // --------------------------------------------------------------------------
  // Command pipeline
  // --------------------------------------------------------------------------
  // A write waits one cycle for the decisions of its own ACS step
  logic       write_en_s2;
  logic       read_en_s2;
  logic [8:0] write_addr_s2;
  logic       read_macro_s2;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_en_s2 <= 1'b0;
      read_en_s2  <= 1'b0;
    end else begin
      write_en_s2 <= write_en_s1;
      read_en_s2  <= read_en_s1;
    end
  end

  always_ff @(posedge clk) begin
    write_addr_s2 <= write_addr_s1;
    read_macro_s2 <= read_addr_s1[8];
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------
  logic [31:0] macro_data [2];

  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    logic       write_here;
    logic       read_here;

    assign write_here = write_en_s2 && write_addr_s2[8] == 1'(macro);
    assign read_here  = read_en_s1 && read_addr_s1[8] == 1'(macro);

    sv256x32_wrap u_store (
      .clk        (clk),
      .reset      (reset),
      .test_mode  (test_mode),
      .en         (write_here | read_here),
      .we         (write_here),
      .addr       (write_here ? write_addr_s2[7:0] : read_addr_s1[7:0]),
      .wr_data    (write_data),
      .rd_data    (macro_data[macro]),
      .bist_en    (bist_en),
      .bist_op_en (bist_op_en),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_clear (bist_clear),
      .bist_fail  (bist_fail[macro])
    );
  end

  // --------------------------------------------------------------------------
  // Traceback read register
  // --------------------------------------------------------------------------
  logic read_clk;

  clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_en_s2 | reset_open),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data[read_macro_s2];
  end

endmodule
