# pcc_lane clock trees

# Both trees start at their pins on the east edge, clk_lane beside the gate in
# the spine. Liberty's fanout limit of 8 binds the leaves of the trees too.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
report_clock_latency
