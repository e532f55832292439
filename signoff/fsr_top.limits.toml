# Top limits

kind = "block"
kit = "asap7"
cells = 32000

# Top share of the 3% drop at 1.25 times peak power, taken at 1.0 times
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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
name = "tck"
modes = ["func", "shift", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.030]

# Descriptor inputs, parser across the die
[[timing.port]]
name = "desc*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Report stream to host DMA
[[timing.port]]
name = "rpt_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# TAP, 40% of the TCK period
[[timing.port]]
name = "tms"
modes = ["func", "shift", "mbist"]
input_pct = [0, 40]

[[timing.port]]
name = "tdi"
modes = ["func", "shift", "mbist"]
input_pct = [0, 40]

[[timing.port]]
name = "tdo"
modes = ["func", "shift", "mbist"]
output_pct = [0, 40]

# Top throughput with spread keys
[[goal]]
figure = "bench_desc_per_kcycle"
min = 2000

# Outline at RTL freeze: two rows of four slices, 12 um spine and channels, 30 um end blocks
[[goal]]
figure = "die_area_um2"
max = 284200
