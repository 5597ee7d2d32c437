# ============================================================================
# clocks.sdc : dfi_gearbox clock sources and uncertainty
# ============================================================================

# Every mode creates all twelve sources, named as their ports. The mode file
# decides which of them pass the clock muxes.

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

array unset ::clock_period

#   clock         period (ps)
foreach {clock period} {
    dfi_clk_h     1000
    dfi_clk_l     1250
    phy_clk_h0    1000
    phy_clk_h1    1000
    phy_clk_h2    1000
    phy_clk_h3    1000
    phy_clk_l0    1250
    phy_clk_l1    1250
    phy_clk_l2    1250
    phy_clk_l3    1250
    ring_clk      5000
    scan_clk      10000
} {
    create_clock -name $clock -period $period [get_ports $clock]
    set ::clock_period($clock) $period
}

# ----------------------------------------------------------------------------
# Uncertainty
# ----------------------------------------------------------------------------

# Setup 3% of the period, hold 10 ps
foreach clock [array names ::clock_period] {
    set_clock_uncertainty -setup [expr {0.03 * $::clock_period($clock)}] [get_clocks $clock]
    set_clock_uncertainty -hold  10 [get_clocks $clock]
}
