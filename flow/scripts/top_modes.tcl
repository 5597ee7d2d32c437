# ==============================================================================
# top_modes.tcl : dfi_gearbox scenes and constraints of every mode
# ==============================================================================

# Each mode gets a scene at SS for setup and one at FF for hold, so that a
# repair weighs them all at once. The scenes stand before the constraints are
# read, because the port budgets measure the tree at every corner.
foreach mode $::env(REPAIR_MODES) {
  set_mode $mode
}
foreach mode $::env(REPAIR_MODES) {
  define_scene ${mode}_ss -mode $mode -liberty $::scene_libs(ss)
  define_scene ${mode}_ff -mode $mode -liberty $::scene_libs(ff)
}
set_mode [lindex $::env(REPAIR_MODES) 0]
source $::env(SET_RC_TCL)

# The port budgets count from the register nearest the mean clock arrival,
# which is chosen when the constraints are read. Past the tree a stage
# therefore reads them only once its wires are estimated or extracted:
# without wires the arrivals lack every wire delay, and the chosen register
# can stand well off the mean that sign-off measures.
proc read_mode_constraints {} {
  foreach mode $::env(REPAIR_MODES) {
    read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc
  }
  set_mode [lindex $::env(REPAIR_MODES) 0]
}
