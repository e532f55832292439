# The release 1.2 slice, by the views of its ECO layout and its own whole run

[[macro]]
name = "fsr_slice"
lef = "build/slice_eco/fsr_slice.lef"
gds = "build/slice_eco/views/fsr_slice.gds"
lib = { slow = "build/slice_eco/views/fsr_slice_ss.lib", typical = "build/slice_eco/views/fsr_slice_tt.lib", fast = "build/slice_eco/views/fsr_slice_ff.lib" }
report = "build/signoff/fsr_slice_eco/report.json"
