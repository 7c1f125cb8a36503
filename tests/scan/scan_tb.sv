// ----------------------------------------------------------------------------
// scan_tb.sv
// Scan shift and capture check of a netlist
// ----------------------------------------------------------------------------

module scan_tb #(
  parameter int PORTS = 12,
  parameter int DEPTH = 8192
);

  localparam time HALF_PERIOD = 5ns;

  logic             clk;
  logic             ring_clk;
  logic             scan_en;
  logic             test_mode;
  logic [PORTS-1:0] scan_in;
  logic [PORTS-1:0] scan_out;

  scan_dut u_dut (
    .clk       (clk),
    .ring_clk  (ring_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // Entry 0 of each file is the number of cycles. Cycle k drives {scan_en, scan_in}
  // for clock edge k+1, and scan_out is compared before that edge where mask is set.
  logic [PORTS:0]   drive    [DEPTH];
  logic [PORTS-1:0] expected [DEPTH];
  logic [PORTS-1:0] mask     [DEPTH];

  int cycles;
  int checked     [PORTS];
  int mismatches  [PORTS];
  int first_error [PORTS];
  string prefix;

  initial begin
    if (!$value$plusargs("sequence=%s", prefix)) begin
      $fatal(1, "scan: no +sequence=PREFIX given");
    end
    $readmemh({prefix, ".in.hex"}, drive);
    $readmemh({prefix, ".out.hex"}, expected);
    $readmemh({prefix, ".mask.hex"}, mask);
    cycles = int'(drive[0]);
    if (cycles < 1 || cycles >= DEPTH || int'(expected[0]) != cycles || int'(mask[0]) != cycles) begin
      $fatal(1, "scan: sequence %s has %0d cycles, or its files disagree", prefix, cycles);
    end

    for (int port = 0; port < PORTS; port++) begin
      checked[port]     = 0;
      mismatches[port]  = 0;
      first_error[port] = -1;
    end

    clk       = 1'b0;
    ring_clk  = 1'b0;
    test_mode = 1'b1;

    // Cycles
    for (int cycle = 0; cycle < cycles; cycle++) begin
      {scan_en, scan_in} = drive[cycle + 1];
      #(HALF_PERIOD);
      for (int port = 0; port < PORTS; port++) begin
        if (mask[cycle + 1][port]) begin
          checked[port]++;
          if (scan_out[port] !== expected[cycle + 1][port]) begin
            mismatches[port]++;
            if (first_error[port] < 0) begin
              first_error[port] = cycle;
            end
          end
        end
      end
      clk      = 1'b1;
      ring_clk = 1'b1;
      #(HALF_PERIOD);
      clk      = 1'b0;
      ring_clk = 1'b0;
    end

    // Results
    begin
      int total_checked;
      int total_mismatches;
      total_checked    = 0;
      total_mismatches = 0;
      for (int port = 0; port < PORTS; port++) begin
        if (checked[port] > 0) begin
          $display("scan: port %0d checked %0d bits, %0d mismatches, first at cycle %0d",
                   port, checked[port], mismatches[port], first_error[port]);
        end
        total_checked    += checked[port];
        total_mismatches += mismatches[port];
      end
      $display("scan: %0d cycles, %0d bits checked, %0d mismatches", cycles, total_checked, total_mismatches);
      if (total_checked == 0) begin
        $error("scan: nothing was checked");
      end else if (total_mismatches > 0) begin
        $error("scan: FAIL");
      end else begin
        $display("scan: PASS");
      end
    end
    $finish;
  end

endmodule
