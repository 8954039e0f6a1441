# The tree builder spends skew on timing unless -max_skew bounds it. -latency_as_skew builds the latencies
# set on clock pins (the macros' early clock) as real skew, then removes them from the constraints.
clock_tree_synthesis -sink_clustering_size $::clock_fanout_max \
    -sink_clustering_max_diameter $::clock_cluster_diameter \
    -max_skew $::clock_skew_max -max_slew $::clock_slew_aim -latency_as_skew
