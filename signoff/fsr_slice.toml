include = ["signoff/fsr_slice.limits.toml", "signoff/fsr_slice_layout.toml"]
design = "designs/fsr_slice.json"

# Layout that make builds from the tree
[files]
synth = "build/synth/fsr_slice/fsr_slice.v"
def = "build/slice_flow/5_final.def"
gds = "build/slice_flow/5_final.gds"

# SRAM simulation models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["rtl/macros/fakeram_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

# Coverage exclusions
[[coverage.exclude]]
module = "fsr_drain"
text = ["default: begin"]
reason = "the drain state register takes only its six named codes, from its reset and its own transitions, so no input leads to the two unused codes"

[[coverage.exclude]]
module = "fsr_mbist"
text = ["end else if (mismatch != 10'd0) begin"]
reason = "the macro models return every word as written, so a March compare never mismatches; the fail path needs a faulty macro, which the bench cannot make from the ports"

# Recovery aims of release 1.1
[[goal]]
figure = "synth_cells"
max = 42000

[[goal]]
figure = "power_mw"
max = 54.5
