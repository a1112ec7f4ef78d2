{
  "top": "coal_top",
  "files": [
    "rtl/common/*.v",
    "rtl/tile/*.v",
    "rtl/top/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "coal_top_tb",
    "files": [
      "tb/coal_model_pkg.sv",
      "tb/coal_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=order +seed=2",
      "+test=heavy_light +seed=3",
      "+test=starve +seed=4",
      "+test=shared_port +seed=5",
      "+test=registers +seed=6",
      "+test=core_reset_reg +seed=7",
      "+test=reg_reset +seed=8",
      "+test=resets +seed=9",
      "+test=core_reset_traffic +seed=10",
      "+test=order +seed=11",
      "+test=resets +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/coal_model_pkg.sv",
  "macros": [
    "coal_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/coal_top/setup.tcl",
    "sdc": [
      "flow/sdc/coal_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_batches_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
