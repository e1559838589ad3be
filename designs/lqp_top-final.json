{
  "top": "lqp_top",
  "files": [
    "build/final/src/rtl/lqp_pkg.sv", "build/final/src/rtl/common/*.sv", "build/final/src/rtl/slice/*.sv",
    "build/final/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "lqp_tb",
    "files": [
      "build/final/src/tb/lqp_model.sv", "build/final/src/tb/lqp_core_model.sv", "build/final/src/tb/lqp_slice_checker.sv",
      "build/final/src/tb/lqp_tb.sv"
    ],
    "inc": ["build/final/src"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rates +seed=2",
      "+test=backpressure +seed=3",
      "+test=map_rows",
      "+test=reset +seed=5 +verilator+rand+reset+2",
      "+test=timeout",
      "+test=alias +seed=4",
      "+test=coarse_rate",
      "+test=overlap +seed=6",
      "+test=flush +seed=7",
      "+test=random +seed=11",
      "+test=merge_all +seed=20 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["lqp_slice", "fakeram_256x64", "fakeregfile_128x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["flow/constraints/lqp_top.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
