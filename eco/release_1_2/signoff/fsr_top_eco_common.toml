# Release 1.2 top: the functional ECO of the release 1.1 layout

include = ["signoff/fsr_top_layout.toml", "flow/top/bumps.toml"]
design = "build/eco/designs/fsr_top.json"

# The patched RTL's synthesis and the layout after the ECO stage
[files]
synth = "build/eco/synth/fsr_top/fsr_top.v"
def = "build/top_flow/results/7_final.def"
gds = "build/top_flow/results/7_final.gds"

# No start cell moves or goes, pins, outline and clock trees stay, and the grid above the signal layers
# is untouched
[frozen]
start = "build/top_flow/results/6_final.def"
keep = ["placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["eco1_spare*_SDFHx1_*"]
reason = "the 32 spare flops are added with their clock pins tied low and join no clock tree"

# SRAM simulation models
[[macro]]
name = "fakeram_256x128"
model = ["build/eco/tree/rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["build/eco/tree/rtl/macros/fakeram_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/tree/rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/eco/tree/rtl/macros/fakeram7_128x64.sv"]

# Coverage exclusions
[[coverage.exclude]]
module = "fsr_drain"
text = ["default: begin"]
reason = "the drain state register takes only its six named codes, from its reset and its own transitions, so no input leads to the two unused codes"

[[coverage.exclude]]
module = "fsr_mbist"
text = ["end else if (mismatch != 10'd0) begin"]
reason = "the macro models return every word as written, so a March compare never mismatches; the fail path needs a faulty macro, which the bench cannot make from the ports"

# Targets of the ECO: no start cell removed or moved, and the aim of release 1.1
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "power_mw"
max = 458
