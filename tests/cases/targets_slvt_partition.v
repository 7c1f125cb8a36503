// ----------------------------------------------------------------------------
// targets_slvt_partition.v
// Partition netlist with too many SLVT cells
// ----------------------------------------------------------------------------

module lane_pair (a, y);
  input a;
  output y;
  wire first;

  BUFx2_ASAP7_75t_SL u_buffer_0 (.A(a), .Y(first));
  INVx1_ASAP7_75t_R u_inverter_0 (.A(first), .Y(y));
endmodule
