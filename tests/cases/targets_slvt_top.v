// ----------------------------------------------------------------------------
// targets_slvt_top.v
// Top netlist with too many SLVT cells
// ----------------------------------------------------------------------------

module vector_engine (a, y);
  input a;
  output y;
  wire inner;
  wire outer;

  lane_pair u_lane_pair_0 (.a(a), .y(inner));
  BUFx2_ASAP7_75t_SL u_buffer_0 (.A(inner), .Y(outer));
  INVx1_ASAP7_75t_SL u_inverter_0 (.A(outer), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap_0 ();
endmodule
