# ============================================================================
# boundary_skew.tcl : arrival of scan_clk at each partition's clock pins
# ============================================================================

# Sourced by flat_timing.tcl once the flat session is timed, in the scan mode
# and the capture setting, where the top's test override takes the DFI, PHY
# and ring clock pins of every partition to scan_clk. For each partition and
# pin, the early and late arrivals are read at the cell input that the pin's
# net reaches first inside the partition (its clock root buffer), whose wire
# from the pin the partition's own timing holds too.
#
# A hold check from a register behind pin a to one behind pin b sees the
# capture edge later than the partition alone does by the late arrival at b
# less the early arrival at a, less the pessimism that the two clock paths
# share up to their last common pin (late less early arrival there). That
# is the effective skew of the pair, which the partition's budget must
# cover. The common pin is the latest pin of the clock network in the fanin
# of both.

set boundary_pins  {dfi_clk phy_clk ring_clk}
set boundary_clock scan_clk

# Early and late rising arrivals of the clock at a pin, as {early late}
proc boundary_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set early ""
    set late  ""
    foreach line [split $text \n] {
        set line [string trim $line]
        if {![string match "($clock ^)*" $line]} {
            continue
        }
        # (clock ^) r min:max f min:max
        foreach {edge times} [lrange $line 2 end] {
            if {$edge ne "r"} {
                continue
            }
            if {[regexp {^([-0-9.]+):([-0-9.]+)$} $times -> low high]} {
                if {$early eq "" || $low < $early} { set early $low }
                if {$late eq "" || $high > $late}  { set late $high }
            }
        }
    }
    return [list $early $late]
}

set boundary_file [open $out_dir/boundary_skew.rpt w]
puts $boundary_file "boundary skew, $mode $corner: $boundary_clock at each partition clock pin (ps)"
puts $boundary_file [format "%-14s %-9s %-6s %9s %9s  %s" partition pin loads early late "first load"]
set boundary_missing 0
set boundary_rows {}
if {$mode ni {scan capture}} {
    puts $boundary_file "not measured: the three clock pins carry one clock only in scan and capture"
    incr boundary_missing
}
foreach partition $partitions {
    if {$mode ni {scan capture}} {
        break
    }
    set arrivals {}
    foreach port $boundary_pins {
        set hpin [get_pins -quiet $partition/$port]
        set loads {}
        if {$hpin ne ""} {
            foreach pin [get_fanout -from $hpin -pin_levels 1 -flat] {
                if {[get_property $pin direction] eq "input" \
                        && [string match "$partition/*" [get_full_name $pin]]} {
                    lappend loads $pin
                }
            }
        }
        if {![llength $loads]} {
            puts $boundary_file [format "%-14s %-9s no load found" $partition $port]
            incr boundary_missing
            continue
        }
        set early ""
        set late  ""
        set first ""
        foreach pin $loads {
            lassign [boundary_arrival $pin $boundary_clock] pin_early pin_late
            if {$pin_early eq "" || $pin_late eq ""} {
                continue
            }
            if {$early eq "" || $pin_early < $early} { set early $pin_early }
            if {$late eq "" || $pin_late > $late} { set late $pin_late; set first [get_full_name $pin] }
        }
        if {$early eq ""} {
            puts $boundary_file [format "%-14s %-9s no arrival of %s" $partition $port $boundary_clock]
            incr boundary_missing
            continue
        }
        puts $boundary_file [format "%-14s %-9s %6d %9.1f %9.1f  %s" $partition $port \
            [llength $loads] $early $late $first]
        set fanin {}
        foreach pin [get_fanin -to [get_pins $first] -flat -trace_arcs all] {
            if {[llength [get_property $pin clocks]] == 0} {
                continue
            }
            lassign [boundary_arrival $pin $boundary_clock] pin_early pin_late
            if {$pin_late ne ""} {
                lappend fanin [list [get_full_name $pin] $pin_early $pin_late]
            }
        }
        dict set arrivals $port [list $early $late $fanin]
    }
    if {[dict size $arrivals] != [llength $boundary_pins]} {
        continue
    }
    # Ordered pairs: launch on pin a, capture on pin b
    foreach a $boundary_pins {
        foreach b $boundary_pins {
            if {$a eq $b} {
                continue
            }
            lassign [dict get $arrivals $a] a_early a_late a_fanin
            lassign [dict get $arrivals $b] b_early b_late b_fanin
            set b_names [dict create]
            foreach entry $b_fanin {
                dict set b_names [lindex $entry 0] 1
            }
            set common ""
            set common_early 0.0
            set common_late  0.0
            foreach entry $a_fanin {
                lassign $entry name pin_early pin_late
                if {[dict exists $b_names $name] && ($common eq "" || $pin_late > $common_late)} {
                    set common $name
                    set common_early $pin_early
                    set common_late  $pin_late
                }
            }
            set nominal [expr {($b_early + $b_late - $a_early - $a_late) / 2.0}]
            set skew [expr {$b_late - $a_early - ($common_late - $common_early)}]
            lappend boundary_rows [list $partition $a $b $skew $nominal \
                [expr {$common_late - $common_early}] [expr {$common eq "" ? "none" : $common}]]
        }
    }
}

set boundary_worst ""
if {[llength $boundary_rows]} {
    puts $boundary_file "\nskew by pair, launch pin to capture pin (capture later is positive)"
    puts $boundary_file [format "%-14s %-9s    %-9s %9s %9s %9s  %s" partition launch capture effective nominal common "common pin"]
    foreach row [lsort -real -decreasing -index 3 $boundary_rows] {
        lassign $row partition a b skew nominal pessimism common
        puts $boundary_file [format "%-14s %-9s -> %-9s %9.1f %9.1f %9.1f  %s" $partition $a $b $skew $nominal $pessimism $common]
    }
    foreach {a b} {dfi_clk phy_clk ring_clk phy_clk phy_clk dfi_clk phy_clk ring_clk dfi_clk ring_clk ring_clk dfi_clk} {
        set worst ""
        foreach row $boundary_rows {
            if {[lindex $row 1] eq $a && [lindex $row 2] eq $b && ($worst eq "" || [lindex $row 3] > $worst)} {
                set worst [lindex $row 3]
            }
        }
        puts $boundary_file [format "worst %-9s -> %-9s %7.1f ps" $a $b $worst]
    }
    set boundary_worst [lindex [lsort -real -decreasing -index 3 $boundary_rows] 0 3]
    puts $boundary_file [format "worst boundary skew %.1f ps" $boundary_worst]
}
close $boundary_file

set verdict(boundary_skew) [expr {$boundary_missing || $boundary_worst eq "" ? "FAIL" : "PASS"}]
if {$mode ni {scan capture}} {
    puts "$verdict(boundary_skew) boundary_skew/$mode/$corner (not measured: scan_clk is on the pins only in scan and capture)"
} elseif {$boundary_worst eq ""} {
    puts "$verdict(boundary_skew) boundary_skew/$mode/$corner (not measured, $boundary_missing pins missing)"
} else {
    puts [format "%s boundary_skew/%s/%s worst %.1f ps (%d pins missing)" \
        $verdict(boundary_skew) $mode $corner $boundary_worst $boundary_missing]
}
