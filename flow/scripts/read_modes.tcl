# ============================================================================
# read_modes.tcl : every mode at the slow and fast corners
# ============================================================================

# Each mode gets a scene at SS for setup and one at FF for hold, so that
# repairs see all six at once. Scenes stand before the constraints are read,
# because the port budgets measure the tree at every corner of their mode.
foreach mode $::env(MODES) {
  set_mode $mode
}
foreach mode $::env(MODES) {
  define_scene ${mode}_ss -mode $mode -liberty $::env(SLOW_LIB_FILES)
  define_scene ${mode}_ff -mode $mode -liberty $::env(FAST_LIB_FILES)
}
set_mode [lindex $::env(MODES) 0]
source $::env(SET_RC_TCL)

# The port budgets count from the register nearest the mean clock arrival,
# which is chosen when the constraints are read. Past the tree a stage
# therefore reads them only once its wires are estimated or extracted:
# without wires the arrivals lack every wire delay, and the chosen register
# can stand well off the mean that sign-off measures.
proc read_mode_constraints {} {
  foreach mode $::env(MODES) {
    read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc
  }
  set_mode [lindex $::env(MODES) 0]
}
