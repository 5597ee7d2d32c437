# ============================================================================
# eco_modes.tcl : scenes of the hold ECO, one corner a mode under budget
# ============================================================================

# The boundary budget differs by corner, and a mode's constraints hold for
# all its scenes, so the modes under the budget are read once a corner.
# Those modes are also repaired at TT, which sign-off times too.
set eco_modes {}
foreach mode $::env(MODES) {
  if {$mode in $::env(ECO_HOLD_MODES)} {
    foreach corner {ss tt ff} {
      lappend eco_modes [list ${mode}_$corner $mode $corner]
    }
  } else {
    lappend eco_modes [list $mode $mode both]
  }
}
foreach entry $eco_modes {
  set_mode [lindex $entry 0]
}

foreach lib $::env(TYPICAL_LIB_FILES) {
  read_liberty $lib
}
foreach entry $eco_modes {
  lassign $entry name mode corner
  if {$corner in {ss both}} {
    define_scene ${mode}_ss -mode $name -liberty $::env(SLOW_LIB_FILES)
  }
  if {$corner eq "tt"} {
    define_scene ${mode}_tt -mode $name -liberty $::env(TYPICAL_LIB_FILES)
  }
  if {$corner in {ff both}} {
    define_scene ${mode}_ff -mode $name -liberty $::env(FAST_LIB_FILES)
  }
}

set_mode [lindex $eco_modes 0 0]
source $::env(SET_RC_TCL)

# The port budgets count from the register nearest the mean clock arrival,
# which is chosen when the constraints are read, so the start's wires are
# extracted first: without wires the arrivals lack every wire delay, and the
# chosen register can stand well off the mean that sign-off measures.
proc read_mode_constraints {} {
  foreach entry $::eco_modes {
    lassign $entry name mode corner
    if {$corner ne "both"} {
      set ::boundary_corner $corner
    }
    read_sdc -mode $name $::env(SDC_DIR)/$mode.sdc
    unset -nocomplain ::boundary_corner
  }
  set_mode [lindex $::eco_modes 0 0]
}
