# ============================================================================
# crossings.sdc : dfi_subchannel asynchronous inputs and clock crossings
# ============================================================================

# ----------------------------------------------------------------------------
# Raw resets
# ----------------------------------------------------------------------------

# The raw resets are asynchronous and reach only the clear pins of the reset
# synchronizers. They are bounded to one HIGH period of the grade, with no hold check.
source [file join [file dirname [file dirname [file normalize [info script]]]] grade.tcl]
set_max_delay -ignore_clock_latency $::period_h -from [get_ports rst_*]
set_false_path -hold -from [get_ports rst_*]

# ----------------------------------------------------------------------------
# Bound between two asynchronous clocks
# ----------------------------------------------------------------------------

proc bound_crossing {from to {bound ""}} {
    if {$bound eq ""} {
        set bound [expr {min($::clock_period($from), $::clock_period($to))}]
    }
    # The two clocks have no phase relation, and every path between them
    # ends at a synchronizer, at a word that its handshake holds stable, or
    # on a scan path that only the scan mode uses. The path is bounded, by
    # default to the shorter period so that Gray count bits stay within one
    # cycle of each other, and the hold check is dropped.
    set_max_delay -ignore_clock_latency $bound -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# ----------------------------------------------------------------------------
# Data crossings
# ----------------------------------------------------------------------------

# In the scan mode all three ports carry scan_clk, so these are timed as
# ordinary paths there.
if {$mode ne "scan"} {
    # Command crossing, read FIFO, ratio and status synchronizers
    bound_crossing $dfi_clock $phy_clock
    bound_crossing $phy_clock $dfi_clock

    # Configuration handshake and status flags of the ring segment
    bound_crossing $ring_clock $phy_clock
    bound_crossing $phy_clock $ring_clock
}

# ----------------------------------------------------------------------------
# Shift paths
# ----------------------------------------------------------------------------

# Outside the scan mode scan_clk is virtual and times only the scan ports,
# whose paths into and out of the chains are live in the scan mode alone.
# They keep a bound of one scan_clk period. The inputs wait for a load on
# scan_in and the outputs for the scan flops, because until the chains are
# stitched neither would match a path.
if {$mode ne "scan"} {
    set shift_clocks [list $dfi_clock $phy_clock $ring_clock]
    if {[llength [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]]} {
        foreach clock $shift_clocks {
            bound_crossing scan_clk $clock $::clock_period(scan_clk)
        }
    }
    if {[llength [get_pins -hierarchical -quiet */SI]]} {
        foreach clock $shift_clocks {
            bound_crossing $clock scan_clk $::clock_period(scan_clk)
        }
    }
}
