{
  "top": "coal_tile",
  "files": [
    "rtl/common/*.v",
    "rtl/tile/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "coal_tile_tb",
    "files": [
      "tb/coal_model_pkg.sv",
      "tb/coal_scoreboard_pkg.sv",
      "tb/coal_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=sort_merge +seed=2",
      "+test=boundary +seed=3",
      "+test=throughput +seed=4",
      "+test=stall +seed=5",
      "+test=reset_stall +seed=6",
      "+test=registers +seed=7",
      "+test=reset_traffic +seed=8",
      "+test=admission +seed=9",
      "+test=region_rate +seed=10",
      "+test=latency +seed=11",
      "+test=region_stall +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/coal_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/coal_tile/setup.tcl",
    "sdc": [
      "flow/sdc/coal_tile_func.sdc"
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
