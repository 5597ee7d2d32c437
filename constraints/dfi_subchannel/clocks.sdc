# ============================================================================
# clocks.sdc : dfi_subchannel clock uncertainty
# ============================================================================

# ----------------------------------------------------------------------------
# Uncertainty
# ----------------------------------------------------------------------------

# Setup 3% of the period and at least the floor, hold 10 ps
source [file join [file dirname [file dirname [file normalize [info script]]]] grade.tcl]
foreach clock [array names ::clock_period] {
    set_clock_uncertainty -setup [expr {max($::setup_uncertainty_floor, 0.03 * $::clock_period($clock))}] \
        [get_clocks $clock]
    set_clock_uncertainty -hold  10 [get_clocks $clock]
}
