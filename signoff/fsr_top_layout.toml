# Top implementation settings

[files]
synth = "build/synth/fsr_top/fsr_top.v"
def = "build/top_flow/results/6_final.def"
gds = "build/top_flow/results/6_final.gds"

# Modes, each with its case analysis
[[mode]]
name = "func"
sdc = ["constraints/fsr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fsr_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fsr_top_mbist.sdc"]

# Scan ports, 40% of the clock outside
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

# Every other port, and every port in shift mode
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan chains and lock-up latches
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are stitched into the chains after placement, so scan_in feeds SI pins of the top's flops and not the slices' own chains until the layout"

[[allow]]
what = "latch"
names = ["scan_top_lockup_*"]
reason = "each chain leaves the top's flops through a lock-up latch, which holds the last flop's data for half a cycle ahead of the slice's first flop, clocked later by the slice's own tree"
