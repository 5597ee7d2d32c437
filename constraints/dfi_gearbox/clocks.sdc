# ============================================================================
# clocks.sdc : dfi_gearbox clock sources and uncertainty
# ============================================================================

# Every mode creates all twelve sources, named as their ports. The mode file
# decides which of them pass the clock muxes.

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

array unset ::clock_period

# The speed grade sets the HIGH period (1000 ps at DDR5-8000)
source [file join [file dirname [file dirname [file normalize [info script]]]] grade.tcl]

#   clock         period (ps)
foreach {clock period} [list \
    dfi_clk_h     $::period_h \
    dfi_clk_l     1250 \
    phy_clk_h0    $::period_h \
    phy_clk_h1    $::period_h \
    phy_clk_h2    $::period_h \
    phy_clk_h3    $::period_h \
    phy_clk_l0    1250 \
    phy_clk_l1    1250 \
    phy_clk_l2    1250 \
    phy_clk_l3    1250 \
    ring_clk      5000 \
    scan_clk      10000 \
] {
    create_clock -name $clock -period $period [get_ports $clock]
    set ::clock_period($clock) $period
}

# ----------------------------------------------------------------------------
# Uncertainty
# ----------------------------------------------------------------------------

# Setup 3% of the period and at least the floor, hold 10 ps
foreach clock [array names ::clock_period] {
    set_clock_uncertainty -setup [expr {max($::setup_uncertainty_floor, 0.03 * $::clock_period($clock))}] \
        [get_clocks $clock]
    set_clock_uncertainty -hold  10 [get_clocks $clock]
}
