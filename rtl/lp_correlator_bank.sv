// ----------------------------------------------------------------------------
// lp_correlator_bank.sv
// Despreading correlators, hold registers and hold read-out
// ----------------------------------------------------------------------------

module lp_correlator_bank
  import ve_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            reset_open,
  input  logic                            scan_en,
  input  logic                            chip_valid_s3,
  input  logic                            upper_half_s3,
  input  logic                            clear_s3,
  input  logic                            last_s3,
  input  logic                            close_s3,
  input  logic [4*CORRELATORS_PER_LANE-1:0] chips_s3,
  input  logic [63:0]                     operand_a,
  input  logic [5:0]                      shift_s2,
  input  logic                            hold_read_s2,
  input  logic [3:0]                      hold_index0_s2,
  input  logic [3:0]                      hold_index1_s2,
  output logic [63:0]                     hold_data0,
  output logic [63:0]                     hold_data1
);

  localparam int N = CORRELATORS_PER_LANE;

  logic signed [19:0] sum_i  [2][N];
  logic signed [19:0] sum_q  [2][N];
  logic signed [19:0] hold_i [2][N];
  logic signed [19:0] hold_q [2][N];

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------
  // Sums, hold registers and read-out each have a gate in place of load
  // enables. The sums load zero in cycles where their gate is open only for
  // reset, which keeps them cleared.
  logic sum_clk;
  logic hold_clk;
  logic read_clk;
  logic sum_load;
  logic capture;
  logic restart;

  assign sum_load = chip_valid_s3 && !last_s3 && !reset;
  assign restart  = chip_valid_s3 && clear_s3;
  assign capture  = close_s3 || (chip_valid_s3 && last_s3);

  clock_gate u_sum_gate (
    .clk     (clk),
    .en      (chip_valid_s3 | close_s3 | reset_open),
    .test_en (scan_en),
    .gclk    (sum_clk)
  );

  clock_gate u_hold_gate (
    .clk     (clk),
    .en      (capture | reset_open),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  clock_gate u_read_gate (
    .clk     (clk),
    .en      (hold_read_s2 | reset_open),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane

    // ------------------------------------------------------------------------
    // Sample and its two chip-free sums
    // ------------------------------------------------------------------------
    // Every product s * conj(c) is plus or minus (sI + sQ) or (sI - sQ), so
    // both are formed once per lane and each correlator only picks and negates.
    logic [15:0]       sample;
    logic signed [8:0] sum_iq;
    logic signed [8:0] difference_iq;

    // The sample is zero for a close without a chip, so the hold registers
    // can always take the next sum
    assign sample = ({16{chip_valid_s3 && !upper_half_s3}} & operand_a[32*lane +: 16])
                  | ({16{chip_valid_s3 && upper_half_s3}} & operand_a[32*lane+16 +: 16]);
    assign sum_iq        = 9'($signed(sample[7:0])) + 9'($signed(sample[15:8]));
    assign difference_iq = 9'($signed(sample[7:0])) - 9'($signed(sample[15:8]));

    for (genvar k = 0; k < N; k++) begin : g_correlator

      // ----------------------------------------------------------------------
      // Chip product
      // ----------------------------------------------------------------------
      logic               chip_i;
      logic               chip_q;
      logic signed [8:0]  real_magnitude;
      logic signed [8:0]  imag_magnitude;
      logic signed [19:0] real_term;
      logic signed [19:0] imag_term;
      logic signed [19:0] real_next;
      logic signed [19:0] imag_next;

      assign chip_i         = chips_s3[2*(lane*N+k)];
      assign chip_q         = chips_s3[2*(lane*N+k)+1];
      assign real_magnitude = (chip_i ^ chip_q) ? difference_iq : sum_iq;
      assign imag_magnitude = (chip_i ^ chip_q) ? sum_iq : difference_iq;

      // Negation is done as inversion plus a carry into the sum
      assign real_term = chip_i  ? ~20'(real_magnitude) : 20'(real_magnitude);
      assign imag_term = !chip_q ? ~20'(imag_magnitude) : 20'(imag_magnitude);
      assign real_next = (restart ? 20'sd0 : sum_i[lane][k]) + real_term + 20'(chip_i);
      assign imag_next = (restart ? 20'sd0 : sum_q[lane][k]) + imag_term + 20'(!chip_q);

      // ----------------------------------------------------------------------
      // Sums and hold registers
      // ----------------------------------------------------------------------
      always_ff @(posedge sum_clk) begin
        sum_i[lane][k] <= sum_load ? real_next : 20'sd0;
        sum_q[lane][k] <= sum_load ? imag_next : 20'sd0;
      end

      always_ff @(posedge hold_clk) begin
        hold_i[lane][k] <= real_next;
        hold_q[lane][k] <= imag_next;
      end

    end
  end

  // --------------------------------------------------------------------------
  // Hold read-out for both bank write ports
  // --------------------------------------------------------------------------
  // Same rounding as the accumulator read-out, in one stage for 20 bits
  function automatic logic [15:0] scale(input logic [19:0] value, input logic [5:0] shift);
    logic [20:0] shifted;
    logic [19:0] rounded;
    shifted = $signed({value, 1'b0}) >>> shift;
    rounded = shifted[20:1] + 20'(shifted[0]);
    if (rounded[19:15] == {5{rounded[19]}}) begin
      scale = rounded[15:0];
    end else begin
      scale = {rounded[19], {15{~rounded[19]}}};
    end
  endfunction

  function automatic logic [63:0] read_hold(input logic [3:0] index, input logic [5:0] shift);
    logic [19:0] value_i [2];
    logic [19:0] value_q [2];
    for (int lane = 0; lane < 2; lane++) begin
      value_i[lane] = '0;
      value_q[lane] = '0;
      for (int k = 0; k < N; k++) begin
        if (index == 4'(k)) begin
          value_i[lane] = value_i[lane] | hold_i[lane][k];
          value_q[lane] = value_q[lane] | hold_q[lane][k];
        end
      end
    end
    read_hold = {scale(value_q[1], shift), scale(value_i[1], shift),
                 scale(value_q[0], shift), scale(value_i[0], shift)};
  endfunction

  always_ff @(posedge read_clk) begin
    hold_data0 <= read_hold(hold_index0_s2, shift_s2);
    hold_data1 <= read_hold(hold_index1_s2, shift_s2);
  end

endmodule
