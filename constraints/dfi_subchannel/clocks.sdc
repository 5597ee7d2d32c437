# ============================================================================
# clocks.sdc : dfi_subchannel clock uncertainty
# ============================================================================

# ----------------------------------------------------------------------------
# Uncertainty
# ----------------------------------------------------------------------------

# Setup 3% of the period, hold 10 ps
foreach clock [array names ::clock_period] {
    set_clock_uncertainty -setup [expr {0.03 * $::clock_period($clock)}] [get_clocks $clock]
    set_clock_uncertainty -hold  10 [get_clocks $clock]
}
