# Minden-TBC bank partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000                      # ceiling: twice the planned 25,000

[limits]
ir_drop_pct = 0.6                  # bank share of 3% at 1.25x workload power (2.4% at 1x)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[power]
macro_mw.fakeram7_64x256 = 4.0     # one access a cycle
macro_mw.fakeram_32x46 = 1.0

[[goal]]
figure = "bench_hit_latency_max_cycles"
max = 11
