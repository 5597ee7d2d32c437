# ============================================================================
# capture.sdc : dfi_gearbox constraints for the scan capture cycle
# ============================================================================

set mode            capture
set constraints_dir [file dirname [file normalize [info script]]]

source $constraints_dir/clocks.sdc
source $constraints_dir/derates.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test override on with scan enable low, as in the capture cycle. scan_clk
# then reaches every tree through the override cells, so the paths between
# the DFI, PHY, ring and partition trees are timed as same-clock paths with
# their hold checks. The mission clocks still run into their select
# synchronizers and clock gates, whose checks stay timed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clocks behind the muxes
# ----------------------------------------------------------------------------

set dfi_clock  scan_clk
set phy_clocks {scan_clk scan_clk scan_clk scan_clk}
set ring_clock scan_clk

source $constraints_dir/ports.sdc
source $constraints_dir/crossings.sdc
