# ============================================================================
# read_corners.tcl : slow and fast libraries in one session
# ============================================================================

# The slow libraries are read first, so pins and functions come from them.
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}
