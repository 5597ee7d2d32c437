# ============================================================================
# scan.sdc : dfi_subchannel constraints for scan shift
# ============================================================================

set mode            scan
set constraints_dir [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

array unset ::clock_period

# The top's override takes all three clock ports to scan_clk. The limits cap
# any clock on the ring_clk port at 5 ns, so the partition times its shift
# at twice the tester's rate.
create_clock -name scan_clk -period 5000 [get_ports {dfi_clk phy_clk ring_clk}]
set ::clock_period(scan_clk) 5000

set dfi_clock  scan_clk
set phy_clock  scan_clk
set ring_clock scan_clk

source $constraints_dir/clocks.sdc
source $constraints_dir/derates.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable held for shift
set_case_analysis 1 [get_ports scan_en]

source $constraints_dir/ports.sdc
source $constraints_dir/crossings.sdc
