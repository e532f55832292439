# Slice SDC that still takes its port budget from the sign-off helper
set_units -time ps -capacitance fF -resistance kohm
create_clock -name clk -period 1000 [get_ports clk]
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -max 600 [get_ports lane0_valid]
