# Release 1.2 top, for the function and early runs
# make signoff-top-eco joins signoff/fsr_top_eco_common.toml with signoff/fsr_top_eco_slice.toml instead.

include = ["signoff/fsr_top.limits.toml", "signoff/fsr_top_eco_common.toml"]

[[macro]]
name = "fsr_slice"
