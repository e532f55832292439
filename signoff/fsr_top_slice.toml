# The hardened slice, by the views of its routed layout and its own whole run

[[macro]]
name = "fsr_slice"
lef = "build/slice_flow/fsr_slice.lef"
gds = "build/slice_flow/views/fsr_slice.gds"
lib = { slow = "build/slice_flow/views/fsr_slice_ss.lib", typical = "build/slice_flow/views/fsr_slice_tt.lib", fast = "build/slice_flow/views/fsr_slice_ff.lib" }
report = "build/signoff/fsr_slice_full/report.json"
