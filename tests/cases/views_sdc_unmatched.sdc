# Slice SDC whose exception lists a port that the slice does not have, next to one that it has
set_units -time ps -capacitance fF -resistance kohm
create_clock -name wrck -period 40000 [get_ports wrck]
set_max_delay 16000 -ignore_clock_latency -from [get_ports {wrstn wrst_n}]
