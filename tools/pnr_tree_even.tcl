# Clock tree evening on global routes

# Rebalance the trees against the routed wires, judged by the worst slack
repair_clock_tree -max_skew $cts_max_skew -max_slew $cts_max_slew
