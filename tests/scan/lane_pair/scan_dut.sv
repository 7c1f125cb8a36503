// ----------------------------------------------------------------------------
// scan_dut.sv
// Partition with its functional inputs held
// ----------------------------------------------------------------------------

// The root clock gate is held open and bist_en low, so that a capture goes
// through the functional side of the macro input multiplexers.
module scan_dut (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  logic unused_ring_clk;

  assign unused_ring_clk = ring_clk;

  lane_pair u_lane_pair (
    .clk            (clk),
    .reset          (1'b0),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ctl_part_id    (3'd0),
    .ctl_clk_en     (1'b1),
    .ctl_rd_en      (2'd0),
    .ctl_rd_addr0   (6'd0),
    .ctl_rd_addr1   (6'd0),
    .ctl_opa_en     (1'b0),
    .ctl_opa_bank   (1'b0),
    .ctl_opb_en     (1'b0),
    .ctl_opb_bank   (1'b0),
    .ctl_exec       (4'd0),
    .ctl_clear      (1'b0),
    .ctl_conj       (1'b0),
    .ctl_acc        (2'd0),
    .ctl_shift      (6'd0),
    .ctl_dsp_last   (1'b0),
    .ctl_wr_en      (2'd0),
    .ctl_wr_addr0   (6'd0),
    .ctl_wr_addr1   (6'd0),
    .ctl_wr_src0    (2'd0),
    .ctl_wr_src1    (2'd0),
    .ctl_wr_hold0   (4'd0),
    .ctl_wr_hold1   (4'd0),
    .ctl_acs_en     (1'b0),
    .ctl_acs_init   (1'b0),
    .ctl_acs_k9     (1'b0),
    .ctl_acs_rate13 (1'b0),
    .ctl_acs_slot   (2'd0),
    .ctl_sv_wr_en   (1'b0),
    .ctl_sv_wr_addr (9'd0),
    .wb_data        (64'd0),
    .opr_data       (),
    .chip_scr       (4'd0),
    .chip_ovsf      ('0),
    .bm_data        (64'd0),
    .pm_out         (),
    .pm_in_a        (96'd0),
    .pm_in_b        (96'd0),
    .sv_rd_en       (1'b0),
    .sv_addr        (9'd0),
    .sv_data        (),
    .bist_en        (1'b0),
    .bist_rf_en     (1'b0),
    .bist_rf_we     (1'b0),
    .bist_rf_addr   (6'd0),
    .bist_ram_en    (1'b0),
    .bist_ram_we    (1'b0),
    .bist_ram_addr  (8'd0),
    .bist_data      (1'b0),
    .bist_clear     (1'b0),
    .bist_fail      ()
  );

endmodule
