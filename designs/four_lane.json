{
  "top": "brocket_rdoq",
  "files": [
    "build/four_lane/rtl/clk_gate.sv",
    "build/four_lane/rtl/rst_sync.sv",
    "build/four_lane/rtl/sram_coef_buf.sv",
    "build/four_lane/rtl/sram_rate_table.sv",
    "build/four_lane/rtl/sram_cost_rec.sv",
    "build/four_lane/rtl/quantizer.sv",
    "build/four_lane/rtl/rate_ctx.sv",
    "build/four_lane/rtl/rdoq_trellis.sv",
    "build/four_lane/rtl/group_decision.sv",
    "build/four_lane/rtl/lane_buffer_ctrl.sv",
    "build/four_lane/rtl/lane.sv",
    "build/four_lane/rtl/coef_ingress.sv",
    "build/four_lane/rtl/cfg_regs.sv",
    "build/four_lane/rtl/tu_distributor.sv",
    "build/four_lane/rtl/level_merge.sv",
    "build/four_lane/rtl/brocket_rdoq.sv"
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
      "+test=workload",
      "+test=sizes +seed=1",
      "+test=mixed +seed=2",
      "+test=backpressure +seed=3",
      "+test=malformed +seed=4",
      "+test=reset +seed=5",
      "+test=extremes +seed=6",
      "+test=levels +seed=7",
      "+test=config +seed=8",
      "+test=staging +seed=9",
      "+test=third_candidate +seed=10",
      "+test=short_phases +seed=11"
    ],
    "defines": [
      "BENCH_LANES=4"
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
      "constraints/func_4lane.sdc"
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
