{
  "top": "vector_engine",
  "files": [
    "rtl/ve_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/rf64x64_wrap.sv",
    "rtl/sv256x32_wrap.sv",
    "rtl/lp_acs_unit.sv",
    "rtl/lp_acs_array.sv",
    "rtl/lp_clocking.sv",
    "rtl/lp_correlator_bank.sv",
    "rtl/lp_lane_alu.sv",
    "rtl/lp_mac_lane.sv",
    "rtl/lp_register_bank.sv",
    "rtl/lp_survivor_store.sv",
    "rtl/lane_pair.sv",
    "rtl/bist_ctrl.sv",
    "rtl/code_gen.sv",
    "rtl/perm_net.sv",
    "rtl/ring_if.sv",
    "rtl/ve_link_buffer.sv",
    "rtl/ve_scoreboard.sv",
    "rtl/ve_sequencer.sv",
    "rtl/vit_best_state.sv",
    "rtl/vit_bit_buffer.sv",
    "rtl/vit_branch_metric.sv",
    "rtl/vit_soft_buffer.sv",
    "rtl/vit_traceback.sv",
    "rtl/vit_trellis_ctrl.sv",
    "rtl/vit_ctrl.sv",
    "rtl/vector_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vector_engine_tb",
    "files": [
      "tb/vector_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic,despread,vlenrange,sfcheck",
      "+test=basic +seed=2 +stall=70",
      "+test=basic,sfcheck +seed=6 +stall=0",
      "+test=despread,vlenrange,sfcheck +seed=3 +stall=60",
      "+test=k7",
      "+test=k9",
      "+test=cfgswitch",
      "+test=resets",
      "+test=bist",
      "+test=bistfault +macro_fault=0:0:sa1:0:0,1:1:af:63:5,2:2:sa0:255:31,3:3:af:128:7,4:3:sa1:129:17,5:2:af:200:0,6:1:sa0:37:63,7:0:af:12:2",
      "+test=mixed +seed=5 +stall=30",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ve_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x32",
    "lane_pair"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vector_engine/settings.tcl",
    "sdc": [
      "constraints/vector_engine.sdc"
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
