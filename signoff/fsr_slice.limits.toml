# Slice limits

kind = "block"
kit = "asap7"
cells = 52000

# Slice share of the 3% drop at 1.25 times peak power, taken at 1.0 times
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Macro power for IR, each accessed every cycle at 1.0 GHz
[power]
macro_mw.fakeram_256x128 = 1.6
macro_mw.fakeram7_128x64 = 0.8
macro_mw.fakeram_32x46 = 0.4
macro_mw.fakeregfile_64x64 = 0.4

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "wrck"
modes = ["func", "shift", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.030]

# Slice throughput
[[goal]]
figure = "bench_slice_same_flow_per_kcycle"
min = 1000

[[goal]]
figure = "bench_slice_spread_per_kcycle"
min = 500

[[goal]]
figure = "bench_slice_admit_per_kcycle"
min = 500

# Outline at RTL freeze, 3:2 at 50% starting utilization
[[goal]]
figure = "die_area_um2"
max = 30600
