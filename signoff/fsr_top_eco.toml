# Frozen start of the top's functional ECO
# Include it beside signoff/fsr_top.limits.toml and the top's other settings, with [files] naming
# 7_final.def and 7_final.gds from make eco-top and the new synthesis.

[frozen]
start = "build/top_flow/results/6_final.def"
keep = ["placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
except = ["eco1_spare*_SDFHx1_*"]
reason = "the 32 spare flops are added with their clock pins tied low and join no clock tree"
