# ============================================================================
# clock_tree.tcl : tree building with the router's skew bound
# ============================================================================

# laypnr's builder spends skew on data paths unless -max_skew bounds it,
# which the port registers of a partition cannot take.
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW)
