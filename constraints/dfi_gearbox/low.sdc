# ============================================================================
# low.sdc : dfi_gearbox constraints for LOW (DFI 1:2)
# ============================================================================

set mode            low
set constraints_dir [file dirname [file normalize [info script]]]

source $constraints_dir/clocks.sdc
source $constraints_dir/derates.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Mission mode, with the scan override and scan shift off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The HIGH clocks still run into their select synchronizers and clock gates,
# whose checks stay timed, and stop at the gate outputs so that only the LOW
# clocks pass the muxes.
foreach {mux clock} {
    u_dfi_clk_mux   dfi_clk_h
    u_phy_clk_mux0  phy_clk_h0
    u_phy_clk_mux1  phy_clk_h1
    u_phy_clk_mux2  phy_clk_h2
    u_phy_clk_mux3  phy_clk_h3
} {
    set_sense -type clock -stop_propagation -clocks [get_clocks $clock] [get_pins $mux.u_icg_h/GCLK]
}

# ----------------------------------------------------------------------------
# Clocks behind the muxes
# ----------------------------------------------------------------------------

set dfi_clock  dfi_clk_l
set phy_clocks {phy_clk_l0 phy_clk_l1 phy_clk_l2 phy_clk_l3}
set ring_clock ring_clk

source $constraints_dir/ports.sdc
source $constraints_dir/crossings.sdc
