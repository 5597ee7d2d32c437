# ============================================================================
# high.sdc : dfi_gearbox constraints for HIGH (DFI 1:4)
# ============================================================================

set mode            high
set constraints_dir [file dirname [file normalize [info script]]]

source $constraints_dir/clocks.sdc
source $constraints_dir/derates.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Mission mode, with the scan override and scan shift off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The LOW clocks still run into their select synchronizers and clock gates,
# whose checks stay timed, and stop at the gate outputs so that only the HIGH
# clocks pass the muxes.
foreach {mux clock} {
    u_dfi_clk_mux   dfi_clk_l
    u_phy_clk_mux0  phy_clk_l0
    u_phy_clk_mux1  phy_clk_l1
    u_phy_clk_mux2  phy_clk_l2
    u_phy_clk_mux3  phy_clk_l3
} {
    set_sense -type clock -stop_propagation -clocks [get_clocks $clock] [get_pins $mux.u_icg_l/GCLK]
}

# ----------------------------------------------------------------------------
# Clocks behind the muxes
# ----------------------------------------------------------------------------

set dfi_clock  dfi_clk_h
set phy_clocks {phy_clk_h0 phy_clk_h1 phy_clk_h2 phy_clk_h3}
set ring_clock ring_clk

source $constraints_dir/ports.sdc
source $constraints_dir/crossings.sdc
