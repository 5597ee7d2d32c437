# ============================================================================
# gating_checks.tcl : clock-gating checks of the five clock muxes
# ============================================================================

# Sourced by flat_timing.tcl once the flat session is timed.

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

#   item                   limit (ps)
set gating_limit(setup)    0.0
set gating_limit(hold)     0.0

set muxes     {u_dfi_clk_mux u_phy_clk_mux0 u_phy_clk_mux1 u_phy_clk_mux2 u_phy_clk_mux3}
set required  {u_icg_h/ENA u_icg_l/ENA}
set inferred  {u_or/A u_or/B u_test_mux/A1 u_test_mux/A2 u_test_mux/B1 u_test_mux/B2}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The slack of the worst check that ends on a pin, or "" when none does.
proc check_slack {pin path_delay} {
    set worst ""
    foreach end [find_timing_paths -to $pin -path_delay $path_delay -group_path_count 1] {
        set slack [get_property $end slack]
        if {$slack eq "" || abs($slack) > 1e20} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set rows      {}
set gating_failures 0
foreach mux $muxes {
    foreach pin_name [concat $required $inferred] {
        set pin [get_pins -quiet $mux.$pin_name]
        foreach {check path_delay} {setup max hold min} {
            set slack ""
            if {$pin ne ""} {
                set slack [check_slack $pin $path_delay]
            }
            if {$slack eq ""} {
                # An ICG's enable check must be reported. The OR and the
                # override cell carry a check only where the timer infers one.
                if {$pin_name in $required} {
                    lappend rows [list $mux $mode $corner "$pin_name $check" - MISSING]
                    incr gating_failures
                }
                continue
            }
            set status [expr {$slack < $gating_limit($check) ? "FAIL" : "PASS"}]
            if {$status eq "FAIL"} {
                incr gating_failures
            }
            lappend rows [list $mux $mode $corner "$pin_name $check" [format %.1f $slack] $status]
        }
    }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# The table ends at the first blank line, which gating_checks.sh relies on.
set table $out_dir/gating.rpt
set file [open $table w]
foreach channel [list stdout $file] {
    puts $channel [format "gating checks, %s %s" $mode $corner]
    puts $channel [format "  %-16s %-8s %-6s %-18s %10s  %s" mux mode corner check "slack ps" status]
    foreach row $rows {
        puts $channel [format "  %-16s %-8s %-6s %-18s %10s  %s" {*}$row]
    }
}
puts $file ""
close $file

set gating_problems $session_problems
if {$gating_failures} {
    lappend gating_problems "$gating_failures checks failing or missing"
}
set verdict(gating_checks) [expr {[llength $gating_problems] ? "FAIL" : "PASS"}]
set line "$verdict(gating_checks) gating/$mode/$corner [llength $rows] checks"
if {[llength $gating_problems]} {
    append line " ([join $gating_problems {, }])"
}
puts $line

foreach mux $muxes {
    report_checks -to [get_pins $mux.u_icg_*/ENA] -path_delay min_max -format end >> $table
}
