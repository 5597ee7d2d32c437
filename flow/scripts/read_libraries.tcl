# ============================================================================
# read_libraries.tcl : timing libraries of the session's corner
# ============================================================================

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
