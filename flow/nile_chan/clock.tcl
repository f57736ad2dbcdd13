# Partition clock tree

# Build the trees behind the root and table gates
# The gates stand fixed beside the north-edge clock pin, so both trees start
# there. The skew bound keeps the builder from trading skew for slack, which
# the top could not follow.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr none
