include = ["signoff/fsr_top.limits.toml", "signoff/fsr_top_common.toml"]

# The hardened slice by name alone, for the function and early runs, which need no views of its
# layout. make signoff-top joins signoff/fsr_top_common.toml with signoff/fsr_top_slice.toml instead.
[[macro]]
name = "fsr_slice"
