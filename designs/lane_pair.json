{
  "top": "lane_pair",
  "files": [
    "rtl/ve_pkg.sv",
    "rtl/lp_acs_array.sv",
    "rtl/lp_acs_unit.sv",
    "rtl/lp_clocking.sv",
    "rtl/lp_correlator_bank.sv",
    "rtl/lp_lane_alu.sv",
    "rtl/lp_mac_lane.sv",
    "rtl/lp_register_bank.sv",
    "rtl/lp_survivor_store.sv",
    "rtl/rf64x64_wrap.sv",
    "rtl/sv256x32_wrap.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/lane_pair.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "vector_engine_tb",
    "files": [
      "rtl/bist_ctrl.sv",
      "rtl/code_gen.sv",
      "rtl/perm_net.sv",
      "rtl/ring_if.sv",
      "rtl/ve_link_buffer.sv",
      "rtl/ve_scoreboard.sv",
      "rtl/ve_sequencer.sv",
      "rtl/vector_engine.sv",
      "rtl/vit_best_state.sv",
      "rtl/vit_bit_buffer.sv",
      "rtl/vit_branch_metric.sv",
      "rtl/vit_ctrl.sv",
      "rtl/vit_soft_buffer.sv",
      "rtl/vit_traceback.sv",
      "rtl/vit_trellis_ctrl.sv",
      "tb/vector_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane_pair_0",
    "plusargs": [
      "+test=basic",
      "+test=basic +seed=2 +stall=70",
      "+test=basic +seed=6 +stall=0",
      "+test=despread",
      "+test=despread +seed=3 +stall=60",
      "+test=k7",
      "+test=k9",
      "+test=cfgswitch",
      "+test=resets",
      "+test=bist",
      "+test=mixed +seed=5 +stall=30",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ve_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane_pair/settings.tcl",
    "sdc": [
      "constraints/lane_pair.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
