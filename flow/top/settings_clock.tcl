# Top clock distribution settings

# Trunk and branch cells
set trunk_master BUFx16f_ASAP7_75t_L
set feed_master BUFx12f_ASAP7_75t_L
set branch_master BUFx16f_ASAP7_75t_L
set pad_master BUFx4f_ASAP7_75t_L

# Longest trunk wire between two repeaters, in um
set trunk_segment_limit 250

# End nodes stand this far outside the outer slice edges, in the end blocks
set end_node_offset 5.8

# Mean clock arrival of a slice's own port registers behind its clk pin at SS
# This is the arrival of the reference pin of the slice's port budgets in its sign-off run.
set slice_port_latency 246

# Clock gates move to the middle of their registers where that is further than this, in um
set gate_move_minimum 5

# Pads stop when the gap to the target is below this share of one pad's delay
set pad_delay 15
set pad_stop_share 0.5
set pad_limit 24

# Sizes that the pad next to a cell may take to trim the last few ps
set pad_trim_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

# Delay of one pad on the routed layout, where the wire between pads adds to the cell
set pad_routed_delay 21

# Repair hold on the routed layout to 8 ps, which leaves sign-off at FF some 5 ps above its limit.
# The leaf trees of two branches meet only at their node, and the trunk's variation between corners
# reaches the hold checks between them.
set eco_hold_margin 8

# Hold margin of the data inputs beyond the ECO's own, for the reference pin that sign-off picks.
# At 10 ps, sign-off read rpt_tready 18 ps below the flow at FF and failed its hold by 0.1 ps; at
# 15 ps on the gated top, desc0_data[256] failed it by 0.9 ps (runs/release_1_1_1.rst).
set input_hold_margin 20
