# Top functional constraints with a tightened clock
source [file join [file dirname [info script]] ../../constraints/fsr_top_func.sdc]

# Take 600 ps of the 1000 ps cycle as setup uncertainty, so that the slices' own stages must fail setup
set_clock_uncertainty -setup 600 [get_clocks clk]
