# TREE
# Each partition's clock pin is one sink of this tree, and the partition's own tree counts in its
# timing model.
clock_tree_synthesis \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size $clock_leaf_sinks \
  -sink_clustering_max_diameter $clock_leaf_diameter \
  -max_skew $clock_max_skew
