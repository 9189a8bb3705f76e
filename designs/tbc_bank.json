{
  "top": "tbc_bank",
  "files": ["rtl/lib/*.v", "rtl/bank/*.v"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tbc_bank_tb",
    "files": ["model/tbc_ref_pkg.sv", "tb/tbc_bank_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=parked",
      "+test=invalidate",
      "+test=grant_hold",
      "+test=bist",
      "+test=core_reset",
      "+test=link_down",
      "+test=window",
      "+test=random +seed=1",
      "+test=replacement",
      "+test=fill_order",
      "+test=caps"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tbc_ref_pkg.sv",
  "macros": [
    {"name": "fakeram7_64x256", "model": "tb/models/fakeram7_64x256.v"},
    {"name": "fakeram_32x46", "model": "tb/models/fakeram_32x46.v"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/tbc_bank/config.mk", "sdc": ["constraints/tbc_bank.sdc"]},
  "goal": {"figure": "bench_hit_latency_max_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
