# Slice SDC naming a port that does not exist, for the flow check
source constraints/fsr_slice_func.sdc
set_input_delay 100 -clock clk [get_ports no_such_port]
