{
  "top": "dsu_partition",
  "files": ["rtl/dsu_partition.v", "rtl/dsu_part_*.v", "rtl/dsu_sram_*.v", "rtl/dsu_mbist_collar.v", "rtl/dsu_icg.v", "rtl/dsu_gated_register.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "dsu_tb",
    "instance": "dut.u_part0",
    "files": ["rtl/dsu_top*.v", "rtl/dsu_sync.v", "rtl/dsu_reset_sync.v", "rtl/dsu_reset_stage.v", "rtl/dsu_lockup.v", "model/dsu_ref.sv", "tb/dsu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=pipeline",
      "+test=link",
      "+test=mbist",
      "+test=reset_core",
      "+test=lanes",
      "+test=encoding",
      "+test=engine",
      "+test=mbist_fault +stuck_macro=dsu_tb.dut.u_part0.u_raw_bank1.u_macro"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dsu_ref.sv",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/dsu_partition/config.mk", "sdc": ["constraints/dsu_partition/func.sdc"]},
  "goal": {"figure": "partition_blocks_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
