# Clock tree with a bound on skew

# Unbounded, the tree builder spends skew on setup, and the hold repair
# behind it pays for every picosecond of that at the short paths.
clock_tree_synthesis -root_buf $::clock_root_buffer -buf_list $::clock_buffers \
    -max_skew $::clock_max_skew -max_slew $::clock_leaf_slew -sink_clustering_size $::clock_cluster_size
