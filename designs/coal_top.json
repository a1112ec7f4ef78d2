{
  "top": "coal_top",
  "files": ["rtl/common/*.v", "rtl/tile/*.v", "rtl/top/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "coal_top_tb",
    "files": ["tb/coal_model_pkg.sv", "tb/coal_top_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload +seed=1"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/coal_model_pkg.sv",
  "macros": ["coal_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/coal_top/setup.tcl", "sdc": ["flow/sdc/coal_top_func.sdc"]},
  "goal": {"figure": "bench_batches_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
