# Top leaf trees below the trunk

# Build the trees behind the clock gates first, then those of the branches, which then balance the
# gates' insertion against their plain registers. Built in one call, the gated registers of a branch
# came up to 200 ps after its plain ones. The trunk above the branches stays as placed.
# The bounds and the bare rule are those of the tree from clk (tools/pnr_top_cts.tcl).
foreach nets [list $gate_nets $leaf_nets] {
  clock_tree_synthesis -clk_nets $nets -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -max_skew $cts_max_skew -max_slew $cts_max_slew -apply_ndr none
}
