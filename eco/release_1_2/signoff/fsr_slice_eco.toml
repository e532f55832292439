# Release 1.2 slice: the metal-only ECO of the release 1.1 layout

include = ["signoff/fsr_slice.limits.toml", "signoff/fsr_slice_layout.toml"]
name = "fsr_slice"
design = "build/eco/designs/fsr_slice.json"

# The patched RTL's synthesis and the layout after the ECO stage
[files]
synth = "build/eco/synth/fsr_slice/fsr_slice.v"
def = "build/slice_eco/6_final.def"
gds = "build/slice_eco/6_final.gds"

# Every cell, fill included, stays where release 1.1 put it
[frozen]
start = "build/slice_flow/5_final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]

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

# Targets of the ECO: no cell added, removed or moved, and the aims of release 1.1
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "synth_cells"
max = 42000

[[goal]]
figure = "power_mw"
max = 54.5
