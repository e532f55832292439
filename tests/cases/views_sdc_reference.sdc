# Slice SDC whose reference pin carries a register name that the final layout does not have
set_units -time ps -capacitance fF -resistance kohm
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_delay 600 -clock clk -max -reference_pin [get_pins {u_queue.g_entry[24].stored_reg[79]/CLK}] [get_ports lane0_valid]
set_input_delay 0 -clock clk -min -reference_pin [get_pins {u_queue.g_entry[24].stored_reg[79]/CLK}] [get_ports lane0_valid]
