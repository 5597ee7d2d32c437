# ============================================================================
# scan.sdc : dfi_gearbox constraints for scan shift
# ============================================================================

set mode            scan
set constraints_dir [file dirname [file normalize [info script]]]

source $constraints_dir/clocks.sdc
source $constraints_dir/derates.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test override on and scan enable held for shift. The mission clocks still
# run into their select synchronizers and clock gates, whose checks stay
# timed, and the override cell takes every mux output to scan_clk.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clocks behind the muxes
# ----------------------------------------------------------------------------

set dfi_clock  scan_clk
set phy_clocks {scan_clk scan_clk scan_clk scan_clk}
set ring_clock scan_clk

source $constraints_dir/ports.sdc
source $constraints_dir/crossings.sdc
