# ============================================================================
# scan.sdc : dfi_subchannel scan shift with the boundary skew budget
# ============================================================================

set mode            scan
set constraints_dir [file dirname [file dirname [file normalize [info script]]]]
set eco_dir         [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

array unset ::clock_period

# scan_clk reaches each clock port through a tree of its own at the top, so
# each port gets a clock of its own, all on the scan_clk edge. The DFI port
# keeps the name, which the scan ports' budgets refer to.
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

# Scan enable held for shift
set_case_analysis 1 [get_ports scan_en]

source $constraints_dir/ports.sdc
source $constraints_dir/crossings.sdc
