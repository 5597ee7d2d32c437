# ============================================================================
# crossings.sdc : dfi_gearbox asynchronous inputs and clock crossings
# ============================================================================

# ----------------------------------------------------------------------------
# Raw resets
# ----------------------------------------------------------------------------

# The raw resets are asynchronous and reach the clear pins of the reset and
# select synchronizers, and the partitions' own reset synchronizers. They are
# bounded to one HIGH period of the grade, with no hold check.
source [file join [file dirname [file dirname [file normalize [info script]]]] grade.tcl]
set_max_delay -ignore_clock_latency $::period_h -from [get_ports rst_*]
set_false_path -hold -from [get_ports rst_*]

# ----------------------------------------------------------------------------
# Bound between two asynchronous clocks
# ----------------------------------------------------------------------------

set ::bounded_pairs {}

proc bound_crossing {from to {bound ""}} {
    if {$from eq $to || [lsearch -exact $::bounded_pairs "$from $to"] >= 0} {
        return
    }
    lappend ::bounded_pairs "$from $to"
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
# Clock mux select synchronizers
# ----------------------------------------------------------------------------

# The DFI-side sequencer drives every select and reads back each side's
# enable, and each side waits for the other's enable to fall. These paths
# exist in every mode, scan included.
foreach {clock_h clock_l} {
    dfi_clk_h   dfi_clk_l
    phy_clk_h0  phy_clk_l0
    phy_clk_h1  phy_clk_l1
    phy_clk_h2  phy_clk_l2
    phy_clk_h3  phy_clk_l3
} {
    bound_crossing $dfi_clock $clock_h
    bound_crossing $dfi_clock $clock_l
    bound_crossing $clock_h $dfi_clock
    bound_crossing $clock_l $dfi_clock
    bound_crossing $clock_h $clock_l
    bound_crossing $clock_l $clock_h
}

# ----------------------------------------------------------------------------
# Data crossings
# ----------------------------------------------------------------------------

# In the scan mode every register behind the muxes is on scan_clk, so these
# are timed as ordinary paths there.
if {$mode ne "scan"} {
    # Write FIFO pointers, command crossing, read FIFO and status
    foreach phy_clock $phy_clocks {
        bound_crossing $dfi_clock $phy_clock
        bound_crossing $phy_clock $dfi_clock
    }

    # Ring registers with their configuration handshake, FIFO error flags
    # and status
    foreach phy_clock $phy_clocks {
        bound_crossing $ring_clock $phy_clock
        bound_crossing $phy_clock $ring_clock
    }
    bound_crossing $dfi_clock $ring_clock
}

# ----------------------------------------------------------------------------
# Shift paths
# ----------------------------------------------------------------------------

# Outside the scan mode scan_clk reaches no register and times only the scan
# ports, whose paths into and out of the chains are live in the scan mode
# alone. They keep a bound of one scan_clk period. The inputs wait for a
# load on scan_in and the outputs for this level's scan flops, because until
# the chains are stitched neither would match a path.
if {$mode ne "scan"} {
    set shift_clocks [concat $dfi_clock $phy_clocks $ring_clock]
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
