# ============================================================================
# clock_budget.tcl : insertion delay and skew of the clock trees
# ============================================================================

# Sourced by flat_timing.tcl once the flat session is timed.

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

#   item                       limit (ps)
set budget_limit(insertion)    600.0
set budget_limit(skew)         80.0
set budget_limit(cross_level)  100.0

if {[info exists ::env(CLOCK_BUDGET_LIMITS)] && $::env(CLOCK_BUDGET_LIMITS) ne ""} {
    source $::env(CLOCK_BUDGET_LIMITS)
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

#   tree    root
set trees {
    dfi     u_dfi_clk_mux.u_test_mux/Y
    phy0    u_phy_clk_mux0.u_test_mux/Y
    phy1    u_phy_clk_mux1.u_test_mux/Y
    phy2    u_phy_clk_mux2.u_test_mux/Y
    phy3    u_phy_clk_mux3.u_test_mux/Y
    ring    u_ring_clk_mux.u_test_mux/Y
}

switch $mode {
    high    { set suffix _h }
    low     { set suffix _l }
    default { set suffix "" }
}
proc tree_clock {tree} {
    upvar mode mode suffix suffix
    if {$mode in {scan capture}} {
        return scan_clk
    }
    switch -glob $tree {
        dfi     { return dfi_clk$suffix }
        phy*    { return phy_clk$suffix[string index $tree end] }
        default { return ring_clk }
    }
}

# Latest arrival of the clock's rising edge at a pin, in ps.
proc late_arrival {pin clock} {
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

# ----------------------------------------------------------------------------
# Arrivals at the sinks
# ----------------------------------------------------------------------------

set items {}
proc add_item {item value limit} {
    upvar items items
    if {$value eq ""} {
        lappend items [list $item - $limit MISSING]
        return
    }
    set status [expr {$value > $limit ? "FAIL" : "PASS"}]
    lappend items [list $item [format %.1f $value] $limit $status]
}
proc spread {times} {
    if {[llength $times] < 2} {
        return 0.0
    }
    expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}
}

set every_sink {}
set sink_file [open $out_dir/clock_sinks.rpt w]
foreach {tree root} $trees {
    set clock [tree_clock $tree]
    set root_pin [get_pins -quiet $root]
    if {$root_pin eq ""} {
        add_item insertion/$mode/$tree "" $budget_limit(insertion)
        continue
    }

    # Sinks by level: the top's registers, each partition's registers and
    # each subchannel's SRAM clock pins
    array unset group
    foreach pin [get_fanout -from $root_pin -endpoints_only -flat] {
        set sram_pin [expr {[get_property $pin lib_pin_name] in {rclk wclk}}]
        if {!$sram_pin && ![get_property $pin is_register_clock]} {
            continue
        }
        set time [late_arrival $pin $clock]
        if {$time eq ""} {
            continue
        }
        set pin_name [get_full_name $pin]
        puts $sink_file [format "%-6s %9.1f  %s" $tree $time $pin_name]
        lappend group(all) $time
        if {[regexp {^u_subchannel(\d)/} $pin_name -> channel]} {
            lappend group(u_subchannel$channel) $time
        } elseif {$sram_pin && [regexp {^u_write_fifo(\d)\.} $pin_name -> channel]} {
            lappend group(sram$channel) $time
        } else {
            lappend group(top) $time
        }
    }

    if {![info exists group(all)]} {
        add_item insertion/$mode/$tree "" $budget_limit(insertion)
        continue
    }
    lappend every_sink {*}$group(all)
    if {$corner eq "ss"} {
        add_item insertion/$mode/$tree [tcl::mathfunc::max {*}$group(all)] $budget_limit(insertion)
    }
    if {[info exists group(top)]} {
        add_item skew/$mode/$tree/top [spread $group(top)] $budget_limit(skew)
    }
    foreach channel {0 1 2 3} {
        if {![info exists group(u_subchannel$channel)]} {
            continue
        }
        set registers $group(u_subchannel$channel)
        add_item skew/$mode/$tree/u_subchannel$channel [spread $registers] $budget_limit(skew)
        if {[info exists group(sram$channel)]} {
            add_item skew/$mode/$tree/u_subchannel$channel+sram \
                [spread [concat $registers $group(sram$channel)]] $budget_limit(cross_level)
        }
    }

    # The whole tree across both levels, for information only
    lappend items [list spread/$mode/$tree/all [format %.1f [spread $group(all)]] - INFO]
}
close $sink_file

# In scan and capture one clock reaches every tree, so the skew limit holds
# over all of them together.
if {$mode in {scan capture}} {
    if {[llength $every_sink]} {
        add_item skew/$mode/all_trees [spread $every_sink] $budget_limit(skew)
    } else {
        add_item skew/$mode/all_trees "" $budget_limit(skew)
    }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set table $out_dir/clock_budget.rpt
set file [open $table w]
set budget_failures 0
foreach channel [list stdout $file] {
    puts $channel [format "clock budget, %s %s (late arrivals, rising edge)" $mode $corner]
    puts $channel [format "  %-40s %9s %9s  %s" item "ps" "limit" status]
    foreach row $items {
        puts $channel [format "  %-40s %9s %9s  %s" {*}$row]
    }
}
close $file
foreach row $items {
    if {[lindex $row 3] ni {PASS INFO}} {
        incr budget_failures
    }
}

set budget_problems $session_problems
if {$budget_failures} {
    lappend budget_problems "$budget_failures items over their limit or missing"
}
set verdict(clock_budget) [expr {[llength $budget_problems] ? "FAIL" : "PASS"}]
set line "$verdict(clock_budget) budget/$mode/$corner [llength $items] items"
if {[llength $budget_problems]} {
    append line " ([join $budget_problems {, }])"
}
puts $line
