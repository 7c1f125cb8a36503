// ----------------------------------------------------------------------------
// ve_pkg.sv
// Shared constants of the vector engine
// ----------------------------------------------------------------------------

package ve_pkg;

  // Sizes
  localparam int CORRELATORS_PER_LANE = 9;
  localparam int LANES                = 16;
  localparam int PARTITIONS           = 8;
  localparam int VREGS                = 128;
  localparam int LP_SCAN_CHAINS       = 12;
  localparam int TOP_SCAN_CHAINS      = 20;
  localparam int VE_SCAN_PORTS        = PARTITIONS * LP_SCAN_CHAINS + TOP_SCAN_CHAINS;
  localparam int CHIP_OVSF_BITS       = 4 * CORRELATORS_PER_LANE;

  // Operation word fields
  localparam int OPF_OPCODE = 0;
  localparam int OPF_VD     = 6;
  localparam int OPF_VA     = 13;
  localparam int OPF_VB     = 20;
  localparam int OPF_LEN    = 27;
  localparam int OPF_ACC    = 33;
  localparam int OPF_SHIFT  = 35;
  localparam int OPF_CLEAR  = 41;
  localparam int OPF_CONJ   = 42;
  localparam int OPF_SF     = 43;
  localparam int OPF_PERM   = 44;
  localparam int OPF_K9     = 43;
  localparam int OPF_RATE13 = 44;
  localparam int OPF_VLEN   = 45;

  // Opcodes
  localparam logic [5:0] OP_NOP      = 6'h00;
  localparam logic [5:0] OP_LOAD     = 6'h01;
  localparam logic [5:0] OP_STORE    = 6'h02;
  localparam logic [5:0] OP_CMAC     = 6'h03;
  localparam logic [5:0] OP_ACCRD    = 6'h04;
  localparam logic [5:0] OP_VADD     = 6'h05;
  localparam logic [5:0] OP_VSUB     = 6'h06;
  localparam logic [5:0] OP_PERM     = 6'h07;
  localparam logic [5:0] OP_DESPREAD = 6'h08;
  localparam logic [5:0] OP_CORRD    = 6'h09;
  localparam logic [5:0] OP_VITERBI  = 6'h0A;
  localparam logic [5:0] OP_FENCE    = 6'h0B;

  // Partition execute codes
  localparam logic [3:0] EX_NONE  = 4'd0;
  localparam logic [3:0] EX_MAC   = 4'd1;
  localparam logic [3:0] EX_ACCRD = 4'd2;
  localparam logic [3:0] EX_ADD   = 4'd3;
  localparam logic [3:0] EX_SUB   = 4'd4;
  localparam logic [3:0] EX_DSP0  = 4'd5;
  localparam logic [3:0] EX_DSP1  = 4'd6;
  localparam logic [3:0] EX_CORRD = 4'd7;

  // Write sources
  localparam logic [1:0] WR_EXT  = 2'd0;
  localparam logic [1:0] WR_ALU  = 2'd1;
  localparam logic [1:0] WR_ACC  = 2'd2;
  localparam logic [1:0] WR_HOLD = 2'd3;

  // Partition latencies, in cycles after the command
  localparam int LAT_RD_OPR = 3;
  localparam int LAT_EXEC   = 3;
  localparam int W_EXT      = 1;
  localparam int W_HOLD     = 3;
  localparam int W_ALU      = 4;
  localparam int W_ACC      = 7;
  localparam int W_SV       = 2;
  localparam int LAT_SV     = 3;
  localparam int LAT_DRAIN  = 12;

  // Viterbi
  localparam int TB_WINDOW_K7 = 32;
  localparam int K9_WINDOW    = 64;
  localparam int PM_BITS      = 12;
  localparam int PM_INIT_K9   = 512;

  // Ring registers
  localparam logic [7:0] RR_ID           = 8'h00;
  localparam logic [7:0] RR_CONTROL      = 8'h01;
  localparam logic [7:0] RR_STATUS       = 8'h02;
  localparam logic [7:0] RR_BIST_FAILMAP = 8'h03;
  localparam logic [7:0] RR_BIST_CYCLES  = 8'h04;
  localparam logic [7:0] RR_SCR_X_INIT   = 8'h08;
  localparam logic [7:0] RR_SCR_Y_INIT   = 8'h09;
  localparam logic [7:0] RR_CODE_BASE    = 8'h10;

endpackage
