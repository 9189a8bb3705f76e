{
  "top": "tbc_top",
  "files": ["rtl/lib/*.v", "rtl/bank/*.v", "rtl/top/*.v"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "fabric_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fabric_rst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tbc_top_tb",
    "files": ["model/tbc_ref_pkg.sv", "tb/tbc_top_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=port_stall",
      "+test=config",
      "+test=invalidate",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=mbist",
      "+test=conflict",
      "+test=fill_burst",
      "+test=replacement",
      "+test=slow_core +core_slowdown=8"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tbc_ref_pkg.sv",
  "macros": [
    {"name": "fakeram7_64x256", "model": "tb/models/fakeram7_64x256.v"},
    {"name": "fakeram_32x46", "model": "tb/models/fakeram_32x46.v"},
    {"name": "tbc_bank", "model": null}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/tbc_top/config.mk", "sdc": ["constraints/tbc_top.sdc"]},
  "goal": {"figure": "bench_hit_triangles_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
