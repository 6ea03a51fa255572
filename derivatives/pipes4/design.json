{
  "top": "rate_estimator",
  "files": [
    "build/pipes4/rtl/rate_estimator_pkg.sv",
    "build/pipes4/rtl/clock_gate.sv",
    "build/pipes4/rtl/reset_pipe.sv",
    "build/pipes4/rtl/cdf_ram.sv",
    "build/pipes4/rtl/ctx_ram.sv",
    "build/pipes4/rtl/query_unit.sv",
    "build/pipes4/rtl/prob_cost_table.sv",
    "build/pipes4/rtl/cost_pipe.sv",
    "build/pipes4/rtl/cost_accumulator.sv",
    "build/pipes4/rtl/commit_unit.sv",
    "build/pipes4/rtl/cdf_update.sv",
    "build/pipes4/rtl/context_unit.sv",
    "build/pipes4/rtl/copy_engine.sv",
    "build/pipes4/rtl/axil_regs.sv",
    "build/pipes4/rtl/rate_estimator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rate_estimator_tb",
    "files": [
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/rate_model_pkg.sv",
      "tb/rate_estimator_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=fences",
      "+test=frame_edges",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=tiles",
      "+test=bypass",
      "+test=contexts",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "seconds": 2
  },
  "spec": "doc/specification.rst",
  "model": "tb/rate_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "derivatives/pipes4/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "query_interval_and_pipes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
