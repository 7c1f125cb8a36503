// ----------------------------------------------------------------------------
// vector_engine.sv
// Complex vector engine top level
// ----------------------------------------------------------------------------

module vector_engine
  import ve_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,

  // Operation link
  input  logic                     op_valid,
  output logic                     op_ready,
  input  logic [95:0]              op_data,

  // Sample link
  input  logic                     smp_valid,
  output logic                     smp_ready,
  input  logic [127:0]             smp_data,

  // Result link
  output logic                     res_valid,
  input  logic                     res_ready,
  output logic [127:0]             res_data,

  // Configuration ring
  input  logic [7:0]               ring_in,
  output logic [7:0]               ring_out,

  // Test
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [VE_SCAN_PORTS-1:0] scan_in,
  output logic [VE_SCAN_PORTS-1:0] scan_out
);

endmodule
