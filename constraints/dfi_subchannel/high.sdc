# ============================================================================
# high.sdc : dfi_subchannel constraints for HIGH (DFI 1:4)
# ============================================================================

set mode            high
set constraints_dir [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

array unset ::clock_period

# The speed grade sets the HIGH period (1000 ps at DDR5-8000)
source [file join [file dirname $constraints_dir] grade.tcl]

#   clock       period (ps)   port
foreach {clock period port} [list \
    dfi_clk_h   $::period_h   dfi_clk \
    phy_clk_h   $::period_h   phy_clk \
    ring_clk    5000          ring_clk \
] {
    create_clock -name $clock -period $period [get_ports $port]
    set ::clock_period($clock) $period
}

# Virtual, for the scan ports alone
create_clock -name scan_clk -period 10000
set ::clock_period(scan_clk) 10000

set dfi_clock  dfi_clk_h
set phy_clock  phy_clk_h
set ring_clock ring_clk

source $constraints_dir/clocks.sdc
source $constraints_dir/derates.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Mission mode, scan shift off
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/ports.sdc
source $constraints_dir/crossings.sdc
