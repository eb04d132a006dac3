{
  "top": "dsu_top",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false},
    {"port": "tap_trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dsu_tb",
    "files": ["model/dsu_ref.sv", "tb/dsu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partition_peak",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_tap",
      "+test=commit",
      "+test=mbist",
      "+test=pipeline",
      "+test=link"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dsu_ref.sv",
  "macros": ["dsu_partition", "fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/dsu_top/config.mk", "sdc": ["constraints/dsu_top/func.sdc"]},
  "goal": {"figure": "samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
