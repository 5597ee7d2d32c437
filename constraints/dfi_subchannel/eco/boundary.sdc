# ============================================================================
# boundary.sdc : scan_clk skew budget at the partition's clock pins
# ============================================================================

# In scan and capture the top brings scan_clk to dfi_clk, phy_clk and
# ring_clk through three trees. The budget bounds the effective skew of any
# two of these pins: the capture pin's late arrival less the launch pin's
# early arrival, less the pessimism of the path they share (Yambol-DFI
# Specification, section 14 Clock Trees, Scan and Clock Gating). Each pin
# has its own clock here, and every path between two of them gets the
# budget as hold uncertainty on top of the clock's own 10 ps. No path
# between them is cut or relaxed. Their setup uncertainty is 3% of the
# tester's 10 ns period, as each clock's own.
#
#   corner   budget (ps)
set boundary_budget(ss) 85
set boundary_budget(tt) 55
set boundary_budget(ff) 40

# The corner comes from the flow, or from the cell libraries loaded. With
# none or several, the largest budget holds.
if {[info exists ::boundary_corner]} {
    set boundary_corners [list $::boundary_corner]
} else {
    set boundary_corners {}
    foreach {corner tag} {ss *_SS_* tt *_TT_* ff *_FF_*} {
        if {[llength [get_libs -quiet $tag]]} {
            lappend boundary_corners $corner
        }
    }
    if {[llength $boundary_corners] != 1} {
        set boundary_corners {ss tt ff}
    }
}
set boundary_skew 0
foreach corner $boundary_corners {
    set boundary_skew [expr {max($boundary_skew, $boundary_budget($corner))}]
}

set boundary_clocks [list $dfi_clock $phy_clock $ring_clock]
foreach from $boundary_clocks {
    foreach to $boundary_clocks {
        if {$from eq $to} {
            continue
        }
        set_clock_uncertainty -setup 300 -from [get_clocks $from] -to [get_clocks $to]
        set_clock_uncertainty -hold [expr {10 + $boundary_skew}] \
            -from [get_clocks $from] -to [get_clocks $to]
    }
}
