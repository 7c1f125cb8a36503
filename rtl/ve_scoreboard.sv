// ----------------------------------------------------------------------------
// ve_scoreboard.sv
// Pending register writes per bank and write edge
// ----------------------------------------------------------------------------

module ve_scoreboard
  import ve_pkg::*;
#(
  parameter int EDGES = 9
) (
  input  logic       clk,
  input  logic       reset,

  // New writes of the command being formed, wanted and issued
  input  logic       main_want,
  input  logic       main_en,
  input  logic [6:0] main_reg,
  input  logic [3:0] main_edge,
  input  logic [1:0] hold_want,
  input  logic [1:0] hold_en,
  input  logic [5:0] hold_addr0,
  input  logic [5:0] hold_addr1,

  // Checks for the command being formed
  input  logic [6:0] query_a,
  input  logic [6:0] query_b,
  input  logic [6:0] query_d,
  input  logic [3:0] query_edge,
  output logic       a_pending,
  output logic       b_pending,
  output logic       d_blocked,
  output logic [1:0] hold_blocked,

  output logic       empty
);

  // Entry k holds the write at the end of cycle C + k, C being the command now formed.
  // A write enters one below its edge, so the latest edge never needs an entry.
  localparam int TOP = EDGES - 1;

  // Packed, so that synthesis and the RTL name each register bit alike
  logic [1:0][TOP:1]      valid_q;
  logic [1:0][TOP:1][5:0] addr_q;

  // Lookups
  always_comb begin
    a_pending    = 1'b0;
    b_pending    = 1'b0;
    d_blocked    = 1'b0;
    hold_blocked = 2'b00;
    empty        = 1'b1;
    for (int k = 1; k <= TOP; k++) begin
      if (valid_q[query_a[0]][k] && addr_q[query_a[0]][k] == query_a[6:1]) begin
        a_pending = 1'b1;
      end
      if (valid_q[query_b[0]][k] && addr_q[query_b[0]][k] == query_b[6:1]) begin
        b_pending = 1'b1;
      end
      if (valid_q[query_d[0]][k] && k >= int'(query_edge)) begin
        if (k == int'(query_edge) || addr_q[query_d[0]][k] == query_d[6:1]) begin
          d_blocked = 1'b1;
        end
      end
      if (k >= W_HOLD) begin
        if (valid_q[0][k] && (k == W_HOLD || addr_q[0][k] == hold_addr0)) begin
          hold_blocked[0] = 1'b1;
        end
        if (valid_q[1][k] && (k == W_HOLD || addr_q[1][k] == hold_addr1)) begin
          hold_blocked[1] = 1'b1;
        end
      end
      if (valid_q[0][k] || valid_q[1][k]) begin
        empty = 1'b0;
      end
    end
  end

  // Shift one edge per cycle and insert the new writes. An insert finds its
  // entry empty, so the address is taken on the want alone, which keeps the
  // issue decision on the valid bits only.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int k = 1; k <= TOP; k++) begin
        logic shift_valid;
        logic main_slot;
        logic hold_slot;
        shift_valid = (k < TOP) && valid_q[b][(k < TOP) ? k + 1 : k];
        main_slot   = main_reg[0] == b[0] && int'(main_edge) == k + 1;
        hold_slot   = k + 1 == W_HOLD;
        if (reset) begin
          valid_q[b][k] <= 1'b0;
        end else begin
          valid_q[b][k] <= shift_valid || (main_en && main_slot) || (hold_en[b] && hold_slot);
        end
        if (main_want && main_slot && !shift_valid) begin
          addr_q[b][k] <= main_reg[6:1];
        end else if (hold_want[b] && hold_slot && !shift_valid) begin
          addr_q[b][k] <= (b == 0) ? hold_addr0 : hold_addr1;
        end else if (k < TOP) begin
          addr_q[b][k] <= addr_q[b][(k < TOP) ? k + 1 : k];
        end
      end
    end
  end

endmodule
