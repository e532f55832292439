# Top clock tree build

# Bound the skew and the slew as in the slice. Give the tree no non-default rule: the router's
# default of double spacing on every level took tracks in the full spine, and the tree nets were
# led round over the slices (runs/top_clock_1.rst).
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew -max_slew $cts_max_slew -apply_ndr none
