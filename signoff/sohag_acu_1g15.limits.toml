kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.4              # 3% at 1.25 times the full_load power

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power is the 1.06 GHz estimate scaled with the clock (943 to 870 ps).
[power]
corner = "SS"
workload = "test=full_load"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
macro_mw.fakeram_256x64 = 3.25
macro_mw.fakeram7_256x32 = 1.95

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.870              # 1.15 GHz grade
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func", "mbist", "shift"]
period_ns = 10.0

# PORTS
# The chip keeps the budgets of the 1.06 GHz grade in picoseconds, so the block drops in unchanged.
[[timing.port]]
name = "req_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "verdict_*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "walk_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "apb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# GOALS
[[goal]]
figure = "bench_checks_per_100_cycles"
min = 400

[[goal]]
figure = "bench_hit_latency_cycles"
max = 7

# Outline of the 1.06 GHz grade at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 28670

[[goal]]
figure = "bench_idle_chip_enable_cycles"
max = 0
