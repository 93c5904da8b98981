{
  "top": "brocket_rdoq",
  "files": [
    "build/final/rtl/clk_gate.sv",
    "build/final/rtl/rst_sync.sv",
    "build/final/rtl/sram_coef_buf.sv",
    "build/final/rtl/sram_rate_table.sv",
    "build/final/rtl/sram_cost_rec.sv",
    "build/final/rtl/quantizer.sv",
    "build/final/rtl/rate_ctx.sv",
    "build/final/rtl/rdoq_trellis.sv",
    "build/final/rtl/group_decision.sv",
    "build/final/rtl/lane_buffer_ctrl.sv",
    "build/final/rtl/lane.sv",
    "build/final/rtl/coef_ingress.sv",
    "build/final/rtl/cfg_regs.sv",
    "build/final/rtl/tu_distributor.sv",
    "build/final/rtl/level_merge.sv",
    "build/final/rtl/brocket_rdoq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "brocket_rdoq_tb",
    "files": [
      "model/rdoq_model_pkg.sv",
      "tb/rdoq_stimulus_pkg.sv",
      "tb/brocket_rdoq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +third_candidate",
      "+test=sizes +seed=1 +third_candidate",
      "+test=mixed +seed=2 +third_candidate",
      "+test=backpressure +seed=3 +third_candidate",
      "+test=malformed +seed=4 +third_candidate",
      "+test=reset +seed=5 +third_candidate",
      "+test=extremes +seed=6 +third_candidate",
      "+test=levels +seed=7 +third_candidate",
      "+test=config +seed=8 +third_candidate",
      "+test=staging +seed=9 +third_candidate",
      "+test=third_candidate +seed=10 +third_candidate",
      "+test=short_phases +seed=11 +third_candidate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rdoq_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_throughput",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}