# Top functional constraints with a late clock source
source [file join [file dirname [info script]] ../../constraints/fsr_top_func.sdc]

# Delay clk by 400 ps ahead of its port, so that every clock pin arrives 400 ps later
set_clock_latency -source 400 [get_clocks clk]
