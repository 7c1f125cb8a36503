{
  "top": "vector_engine",
  "files": [
    "build/eco_dspsf/src/rtl/ve_pkg.sv",
    "build/eco_dspsf/src/rtl/clock_gate.sv",
    "build/eco_dspsf/src/rtl/sync_2ff.sv",
    "build/eco_dspsf/src/rtl/rf64x64_wrap.sv",
    "build/eco_dspsf/src/rtl/sv256x32_wrap.sv",
    "build/eco_dspsf/src/rtl/lp_acs_unit.sv",
    "build/eco_dspsf/src/rtl/lp_acs_array.sv",
    "build/eco_dspsf/src/rtl/lp_clocking.sv",
    "build/eco_dspsf/src/rtl/lp_correlator_bank.sv",
    "build/eco_dspsf/src/rtl/lp_lane_alu.sv",
    "build/eco_dspsf/src/rtl/lp_mac_lane.sv",
    "build/eco_dspsf/src/rtl/lp_register_bank.sv",
    "build/eco_dspsf/src/rtl/lp_survivor_store.sv",
    "build/eco_dspsf/src/rtl/lane_pair.sv",
    "build/eco_dspsf/src/rtl/bist_ctrl.sv",
    "build/eco_dspsf/src/rtl/code_gen.sv",
    "build/eco_dspsf/src/rtl/perm_net.sv",
    "build/eco_dspsf/src/rtl/ring_if.sv",
    "build/eco_dspsf/src/rtl/ve_link_buffer.sv",
    "build/eco_dspsf/src/rtl/ve_scoreboard.sv",
    "build/eco_dspsf/src/rtl/ve_sequencer.sv",
    "build/eco_dspsf/src/rtl/vit_best_state.sv",
    "build/eco_dspsf/src/rtl/vit_bit_buffer.sv",
    "build/eco_dspsf/src/rtl/vit_branch_metric.sv",
    "build/eco_dspsf/src/rtl/vit_soft_buffer.sv",
    "build/eco_dspsf/src/rtl/vit_traceback.sv",
    "build/eco_dspsf/src/rtl/vit_trellis_ctrl.sv",
    "build/eco_dspsf/src/rtl/vit_ctrl.sv",
    "build/eco_dspsf/src/rtl/vector_engine.sv"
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
      "build/eco_dspsf/src/tb/vector_engine_tb.sv"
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
  "model": "build/eco_dspsf/src/model/ve_model.py",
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
