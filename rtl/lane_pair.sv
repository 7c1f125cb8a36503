// ----------------------------------------------------------------------------
// lane_pair.sv
// Lane-pair partition: two lanes, correlators, ACS units
// ----------------------------------------------------------------------------

module lane_pair
  import ve_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [LP_SCAN_CHAINS-1:0] scan_in,
  output logic [LP_SCAN_CHAINS-1:0] scan_out,

  // Issue bundle
  input  logic [2:0]                ctl_part_id,
  input  logic                      ctl_clk_en,
  input  logic [1:0]                ctl_rd_en,
  input  logic [5:0]                ctl_rd_addr0,
  input  logic [5:0]                ctl_rd_addr1,
  input  logic                      ctl_opa_en,
  input  logic                      ctl_opa_bank,
  input  logic                      ctl_opb_en,
  input  logic                      ctl_opb_bank,
  input  logic [3:0]                ctl_exec,
  input  logic                      ctl_clear,
  input  logic                      ctl_conj,
  input  logic [1:0]                ctl_acc,
  input  logic [5:0]                ctl_shift,
  input  logic                      ctl_dsp_last,
  input  logic [1:0]                ctl_wr_en,
  input  logic [5:0]                ctl_wr_addr0,
  input  logic [5:0]                ctl_wr_addr1,
  input  logic [1:0]                ctl_wr_src0,
  input  logic [1:0]                ctl_wr_src1,
  input  logic [3:0]                ctl_wr_hold0,
  input  logic [3:0]                ctl_wr_hold1,
  input  logic                      ctl_acs_en,
  input  logic                      ctl_acs_init,
  input  logic                      ctl_acs_k9,
  input  logic                      ctl_acs_rate13,
  input  logic [1:0]                ctl_acs_slot,
  input  logic                      ctl_sv_wr_en,
  input  logic [8:0]                ctl_sv_wr_addr,

  // Operands and write-back
  input  logic [63:0]               wb_data,
  output logic [63:0]               opr_data,

  // Code chips
  input  logic [3:0]                chip_scr,
  input  logic [CHIP_OVSF_BITS-1:0] chip_ovsf,

  // Trellis
  input  logic [63:0]               bm_data,
  output logic [95:0]               pm_out,
  input  logic [95:0]               pm_in_a,
  input  logic [95:0]               pm_in_b,

  // Survivor read-out
  input  logic                      sv_rd_en,
  input  logic [8:0]                sv_addr,
  output logic [31:0]               sv_data,

  // Memory test
  input  logic                      bist_en,
  input  logic                      bist_rf_en,
  input  logic                      bist_rf_we,
  input  logic [5:0]                bist_rf_addr,
  input  logic                      bist_ram_en,
  input  logic                      bist_ram_we,
  input  logic [7:0]                bist_ram_addr,
  input  logic                      bist_data,
  input  logic                      bist_clear,
  output logic [3:0]                bist_fail
);

endmodule
