# ============================================================================
# capture.sdc : dfi_subchannel constraints for the scan capture cycle
# ============================================================================

set mode            capture
set constraints_dir [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

array unset ::clock_period

# In the capture cycle the top's test override, with scan enable low, takes
# all three clock ports to scan_clk. The functional paths between the DFI,
# PHY and ring trees are then timed as same-clock paths with their hold
# checks, which the mission modes (asynchronous trees) and shift (scan
# enable high) leave out, and where the top's flat timing of run 29 found
# its worst capture hold. The period is that of the scan mode.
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

# Scan enable low, as in the capture cycle
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/ports.sdc

# Outside the scan mode the port file takes scan_clk as virtual and times
# the scan ports from its ideal edge, some 190 ps before the flops see it,
# which leaves scan_in to SI short of hold. Here scan_clk is real, so the
# scan ports get the scan mode's budget against its mean arrival.
set scan_budget [expr {0.40 * $::clock_period(scan_clk)}]
set_port_budget scan_clk $scan_budget $scan_budget {scan_in* scan_out* scan_en}

# The crossings are read as for shift. With every clock port on scan_clk
# there is no crossing to bound, and the mission branch would bound
# scan_clk to itself and drop its hold checks.
set mode scan
source $constraints_dir/crossings.sdc
set mode capture
