# Netlist of a saved database

# Write the logic cells alone, without taps and fill
read_db $::env(NETLIST_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
puts "netlist: wrote $::env(NETLIST_OUT)"
