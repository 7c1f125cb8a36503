// ----------------------------------------------------------------------------
// ring_power_on_tb.f
// Sources of the ring power-on check
// ----------------------------------------------------------------------------
rtl/ve_pkg.sv
rtl/bist_ctrl.sv
rtl/clock_gate.sv
rtl/code_gen.sv
rtl/lane_pair.sv
rtl/lp_acs_array.sv
rtl/lp_acs_unit.sv
rtl/lp_clocking.sv
rtl/lp_correlator_bank.sv
rtl/lp_lane_alu.sv
rtl/lp_mac_lane.sv
rtl/lp_register_bank.sv
rtl/lp_survivor_store.sv
rtl/perm_net.sv
rtl/rf64x64_wrap.sv
rtl/ring_if.sv
rtl/sv256x32_wrap.sv
rtl/sync_2ff.sv
rtl/ve_link_buffer.sv
rtl/ve_scoreboard.sv
rtl/ve_sequencer.sv
rtl/vector_engine.sv
rtl/vit_best_state.sv
rtl/vit_bit_buffer.sv
rtl/vit_branch_metric.sv
rtl/vit_ctrl.sv
rtl/vit_soft_buffer.sv
rtl/vit_traceback.sv
rtl/vit_trellis_ctrl.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeregfile_64x64.sv
tb/ring_power_on_tb.sv
