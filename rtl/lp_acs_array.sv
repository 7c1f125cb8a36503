// ----------------------------------------------------------------------------
// lp_acs_array.sv
// Eight ACS units, path metrics and decision packer
// ----------------------------------------------------------------------------

module lp_acs_array
  import ve_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_open,
  input  logic        scan_en,
  input  logic [2:0]  part_id,
  input  logic        enable_s1,
  input  logic        init_s1,
  input  logic        k9_s1,
  input  logic        rate13_s1,
  input  logic [1:0]  slot_s1,
  input  logic [31:0] slice_s1,
  input  logic [63:0] branch_metrics_s1,
  input  logic [95:0] pm_in_a,
  input  logic [95:0] pm_in_b,
  output logic [95:0] pm_out,
  output logic [31:0] packed_decisions
);

  // --------------------------------------------------------------------------
  // Encoder polynomials
  // --------------------------------------------------------------------------
  localparam logic [6:0]  K7_G0           = 7'o133;
  localparam logic [6:0]  K7_G1           = 7'o171;
  localparam logic [6:0]  K7_G2           = 7'o165;
  localparam logic [8:0]  K9_HALF_G0      = 9'o561;
  localparam logic [8:0]  K9_HALF_G1      = 9'o753;
  localparam logic [8:0]  K9_THIRD_G0     = 9'o557;
  localparam logic [8:0]  K9_THIRD_G1     = 9'o663;
  localparam logic [8:0]  K9_THIRD_G2     = 9'o711;
  localparam logic [11:0] K9_START_METRIC = 12'(PM_INIT_K9);

  // Encoder output bits {g2, g1, g0} for the transition from a candidate
  // predecessor into the state of a unit. Unit i holds state 8p+i in K=7, and
  // in K=9 quarter j state 32p + 16*i[2] + 4j + i[1:0]. The bits come from
  // registered control and the partition index alone, so they stay off the
  // metric path. Rate 1/2 leaves g2 at 0.
  function automatic logic [2:0] branch_code(input logic [2:0] part, input logic [2:0] unit,
                                             input logic candidate, input logic [1:0] quarter,
                                             input logic k9, input logic rate13);
    logic [6:0] k7_register;
    logic [8:0] k9_register;
    logic [2:0] k7_code;
    logic [2:0] k9_code;
    k7_register = {part[2], part[1:0], unit, candidate};
    k9_register = {part[2], part[1:0], unit[2], quarter, unit[1:0], candidate};
    k7_code     = {rate13 & ^(k7_register & K7_G2), ^(k7_register & K7_G1), ^(k7_register & K7_G0)};
    if (rate13) begin
      k9_code = {^(k9_register & K9_THIRD_G2), ^(k9_register & K9_THIRD_G1),
                 ^(k9_register & K9_THIRD_G0)};
    end else begin
      k9_code = {1'b0, ^(k9_register & K9_HALF_G1), ^(k9_register & K9_HALF_G0)};
    end
    branch_code = k9 ? k9_code : k7_code;
  endfunction

  // --------------------------------------------------------------------------
  // Path metrics
  // --------------------------------------------------------------------------
  // The old set is what pm_out shows. In K=9, states 16 to 27 of the new set
  // would overwrite old states that a later quarter of the same step still
  // sends, so only those go to a shadow set, copied over after quarter 3.
  logic [11:0] old_metric    [32];
  logic [11:0] old_first     [4];
  logic [11:0] old_second    [4];
  logic [11:0] old_third     [4];
  logic [11:0] old_last      [12:31];
  logic [11:0] shadow_first  [4];
  logic [11:0] shadow_second [4];
  logic [11:0] shadow_third  [4];
  logic [11:0] metric_new    [8];
  logic [7:0]  decisions;

  for (genvar unit = 0; unit < 8; unit++) begin : g_unit
    localparam int SOURCE = 2 * (unit % 4);

    logic [2:0]  code0;
    logic [2:0]  code1;
    logic [11:0] start0;
    logic [11:0] start1;
    logic [11:0] metric0;
    logic [11:0] metric1;

    assign code0 = branch_code(part_id, 3'(unit), 1'b0, slot_s1, k9_s1, rate13_s1);
    assign code1 = branch_code(part_id, 3'(unit), 1'b1, slot_s1, k9_s1, rate13_s1);

    // Initial metrics: K=9 starts from state 0 alone, reached by candidate 0
    // of unit 0 in quarter 0 of partitions 0 and 4
    if (unit == 0) begin : g_state_zero
      assign start0 = (k9_s1 && (part_id[1:0] != 2'd0 || slot_s1 != 2'd0)) ? K9_START_METRIC : 12'd0;
    end else begin : g_other
      assign start0 = k9_s1 ? K9_START_METRIC : 12'd0;
    end
    assign start1 = k9_s1 ? K9_START_METRIC : 12'd0;

    if (unit < 4) begin : g_from_a
      assign metric0 = init_s1 ? start0 : pm_in_a[12*SOURCE +: 12];
      assign metric1 = init_s1 ? start1 : pm_in_a[12*(SOURCE+1) +: 12];
    end else begin : g_from_b
      assign metric0 = init_s1 ? start0 : pm_in_b[12*SOURCE +: 12];
      assign metric1 = init_s1 ? start1 : pm_in_b[12*(SOURCE+1) +: 12];
    end

    lp_acs_unit u_acs (
      .metric0    (metric0),
      .metric1    (metric1),
      .branch0    (branch_metrics_s1[8*code0 +: 8]),
      .branch1    (branch_metrics_s1[8*code1 +: 8]),
      .metric_new (metric_new[unit]),
      .decision   (decisions[unit])
    );
  end

  // Metric registers, in groups with a gate each in place of load enables,
  // to keep the select close to the flops. A group loads zero when its gate
  // is open only for reset, which keeps it cleared.
  logic [6:0] group_load;

  assign group_load[0] = enable_s1 && (!k9_s1 || slot_s1 == 2'd0) && !reset;
  assign group_load[1] = enable_s1 && (!k9_s1 || slot_s1 == 2'd1) && !reset;
  assign group_load[2] = enable_s1 && k9_s1 && slot_s1 == 2'd2 && !reset;
  assign group_load[3] = enable_s1 && k9_s1 && slot_s1 == 2'd3 && !reset;
  assign group_load[4] = enable_s1 && k9_s1 && slot_s1 == 2'd0;
  assign group_load[5] = enable_s1 && k9_s1 && slot_s1 == 2'd1;
  assign group_load[6] = enable_s1 && k9_s1 && slot_s1 == 2'd2;

  logic [6:0] group_clk;

  for (genvar group = 0; group < 7; group++) begin : g_group
    clock_gate u_gate (
      .clk     (clk),
      .en      (group_load[group] | reset_open),
      .test_en (scan_en),
      .gclk    (group_clk[group])
    );
  end

  // States 0 to 3: K=7 and K=9 quarter 0 both use units 0 to 3
  always_ff @(posedge group_clk[0]) begin
    for (int unit = 0; unit < 4; unit++) begin
      old_first[unit] <= group_load[0] ? metric_new[unit] : 12'd0;
    end
  end

  // States 4 to 7: units 4 to 7 in K=7, units 0 to 3 in K=9 quarter 1
  always_ff @(posedge group_clk[1]) begin
    for (int unit = 0; unit < 4; unit++) begin
      if (!group_load[1]) begin
        old_second[unit] <= 12'd0;
      end else if (k9_s1) begin
        old_second[unit] <= metric_new[unit];
      end else begin
        old_second[unit] <= metric_new[4+unit];
      end
    end
  end

  always_ff @(posedge group_clk[2]) begin
    for (int unit = 0; unit < 4; unit++) begin
      old_third[unit] <= group_load[2] ? metric_new[unit] : 12'd0;
    end
  end

  // Quarter 3 completes the step and takes over the shadow states
  always_ff @(posedge group_clk[3]) begin
    for (int unit = 0; unit < 4; unit++) begin
      old_last[12+unit] <= group_load[3] ? metric_new[unit] : 12'd0;
      old_last[16+unit] <= group_load[3] ? shadow_first[unit] : 12'd0;
      old_last[20+unit] <= group_load[3] ? shadow_second[unit] : 12'd0;
      old_last[24+unit] <= group_load[3] ? shadow_third[unit] : 12'd0;
      old_last[28+unit] <= group_load[3] ? metric_new[4+unit] : 12'd0;
    end
  end

  always_ff @(posedge group_clk[4]) begin
    shadow_first <= metric_new[4:7];
  end

  always_ff @(posedge group_clk[5]) begin
    shadow_second <= metric_new[4:7];
  end

  always_ff @(posedge group_clk[6]) begin
    shadow_third <= metric_new[4:7];
  end

  always_comb begin
    for (int unit = 0; unit < 4; unit++) begin
      old_metric[unit]   = old_first[unit];
      old_metric[4+unit] = old_second[unit];
      old_metric[8+unit] = old_third[unit];
    end
    for (int state = 12; state < 32; state++) begin
      old_metric[state] = old_last[state];
    end
  end

  // --------------------------------------------------------------------------
  // Slice select
  // --------------------------------------------------------------------------
  // One-hot select from registers, to keep the exchange source short
  always_comb begin
    for (int state = 0; state < 8; state++) begin
      pm_out[12*state +: 12] = ({12{slice_s1[4*state]}}   & old_metric[state])
                             | ({12{slice_s1[4*state+1]}} & old_metric[8+state])
                             | ({12{slice_s1[4*state+2]}} & old_metric[16+state])
                             | ({12{slice_s1[4*state+3]}} & old_metric[24+state]);
    end
  end

  // --------------------------------------------------------------------------
  // Decision packer
  // --------------------------------------------------------------------------
  // Constant byte selects. A variable select here is rewritten by Yosys as a
  // part-select with a negative base, which Verilator reads without the shift.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (enable_s1 && slot_s1 == 2'(slot)) begin
        packed_decisions[8*slot +: 8] <= decisions;
      end
    end
  end

endmodule
