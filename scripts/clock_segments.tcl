# ============================================================================
# clock_segments.tcl : clock insertion of each tree by segment
# ============================================================================

# Sourced by flat_timing.tcl once the flat session is timed. For the
# earliest and latest sink of each tree, the clock path is walked back from
# the sink to the port, and every cell output on it is listed with its late
# arrival, so that each segment's share of the insertion can be read off.

set segment_trees {
    dfi     u_dfi_clk_mux.u_test_mux/Y
    phy0    u_phy_clk_mux0.u_test_mux/Y
    phy1    u_phy_clk_mux1.u_test_mux/Y
    phy2    u_phy_clk_mux2.u_test_mux/Y
    phy3    u_phy_clk_mux3.u_test_mux/Y
    ring    u_ring_clk_mux.u_test_mux/Y
}

switch $mode {
    high    { set segment_suffix _h }
    low     { set segment_suffix _l }
    default { set segment_suffix "" }
}

proc segment_clock {tree} {
    upvar mode mode segment_suffix suffix
    if {$mode in {scan capture}} {
        return scan_clk
    }
    switch -glob $tree {
        dfi     { return dfi_clk$suffix }
        phy*    { return phy_clk$suffix[string index $tree end] }
        default { return ring_clk }
    }
}

proc segment_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set late ""
    foreach line [split $text \n] {
        if {![string match "($clock ^)*" [string trim $line]]} {
            continue
        }
        foreach {edge times} [lrange [string trim $line] 2 end] {
            if {[regexp {^[-0-9.]+:([-0-9.]+)$} $times -> time]} {
                if {$late eq "" || $time > $late} {
                    set late $time
                }
            }
        }
    }
    return $late
}

# Launch clock path of a sink, expanded, up to the sink itself
proc segment_path {sink} {
    with_output_to_variable text [list report_checks -from $sink -path_delay max \
        -format full_clock_expanded -fields {input_pin} -digits 1]
    set lines {}
    set name [get_full_name $sink]
    foreach line [split $text \n] {
        if {[regexp {^\s+[-0-9.]+\s+[-0-9.]+\s+[\^v]\s+} $line] || [string match "*clock*" $line]} {
            lappend lines $line
        }
        if {[string first $name $line] >= 0} {
            break
        }
    }
    return $lines
}

set segment_file [open $out_dir/clock_segments.rpt w]
puts $segment_file "clock segments, $mode $corner (late arrivals in ps, port to sink)"
set segment_missing 0
foreach {tree root} $segment_trees {
    set clock [segment_clock $tree]
    set root_pin [get_pins -quiet $root]
    if {$root_pin eq ""} {
        puts $segment_file "$tree: root $root missing"
        incr segment_missing
        continue
    }
    set sinks {}
    foreach pin [get_fanout -from $root_pin -endpoints_only -flat] {
        set sram_pin [expr {[get_property $pin lib_pin_name] in {rclk wclk}}]
        if {!$sram_pin && ![get_property $pin is_register_clock]} {
            continue
        }
        set time [segment_arrival $pin $clock]
        if {$time ne ""} {
            lappend sinks [list $pin $time $sram_pin]
        }
    }
    if {![llength $sinks]} {
        puts $segment_file "$tree: no timed sink"
        incr segment_missing
        continue
    }
    set sinks [lsort -real -index 1 $sinks]
    # Latches are left out of the expansion: a search from a lockup latch's
    # clock pin at FF did not end in an hour.
    set registers {}
    foreach sink [lsearch -all -inline -index 2 $sinks 0] {
        set cell [get_property [get_cells -of_objects [lindex $sink 0]] ref_name]
        if {![regexp {^D[LH]Lx} $cell]} {
            lappend registers $sink
        }
    }
    set srams     [lsearch -all -inline -index 2 $sinks 1]
    if {[llength $srams]} {
        puts $segment_file [format "\n%s SRAM clock pins from %.1f (%s) to %.1f (%s)" $tree \
            [lindex $srams 0 1] [get_full_name [lindex $srams 0 0]] \
            [lindex $srams end 1] [get_full_name [lindex $srams end 0]]]
    }
    foreach {label entry} [list earliest [lindex $registers 0] latest [lindex $registers end]] {
        lassign $entry pin time
        puts $segment_file [format "\n%s %s sink %s at %.1f" $tree $label [get_full_name $pin] $time]
        set path [segment_path $pin]
        if {![llength $path]} {
            puts $segment_file "  no launch path"
            incr segment_missing
        }
        foreach line $path {
            puts $segment_file $line
        }
    }
}
close $segment_file
set verdict(clock_segments) [expr {$segment_missing ? "FAIL" : "PASS"}]
puts "$verdict(clock_segments) clock_segments/$mode/$corner ($segment_missing trees missing)"
