# ============================================================================
# capture.sdc : dfi_subchannel scan capture with the boundary skew budget
# ============================================================================

set mode            capture
set constraints_dir [file dirname [file dirname [file normalize [info script]]]]
set eco_dir         [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

array unset ::clock_period

# One clock for each port, as in shift. With scan enable low the functional
# paths between the DFI, PHY and ring trees are timed as paths between
# clocks of one edge, with the budget in their hold checks.
create_clock -name scan_clk      -period 5000 [get_ports dfi_clk]
create_clock -name scan_clk_phy  -period 5000 [get_ports phy_clk]
create_clock -name scan_clk_ring -period 5000 [get_ports ring_clk]
foreach clock {scan_clk scan_clk_phy scan_clk_ring} {
    set ::clock_period($clock) 5000
}

set dfi_clock  scan_clk
set phy_clock  scan_clk_phy
set ring_clock scan_clk_ring

source $constraints_dir/clocks.sdc

# Setup uncertainty of 3% of the tester's 10 ns period, as the limits ask
# for scan_clk. The single clock of release 1.0 took it from the ring port.
set_clock_uncertainty -setup 300 [get_clocks {scan_clk scan_clk_phy scan_clk_ring}]

source $constraints_dir/derates.sdc
source $eco_dir/boundary.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable low, as in the capture cycle
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/ports.sdc

# The scan ports get the scan mode's budget against scan_clk's mean arrival
set scan_budget [expr {0.40 * $::clock_period(scan_clk)}]
set_port_budget scan_clk $scan_budget $scan_budget {scan_in* scan_out* scan_en}

# Crossings as in shift: every path between the ports' clocks is timed
set mode scan
source $constraints_dir/crossings.sdc
set mode capture
