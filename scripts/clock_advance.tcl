# ============================================================================
# clock_advance.tcl : clock advance for the delay-annotated netlist run
# ============================================================================

# The testbench samples the outputs 50 ps after its clock edge and drives
# the inputs 100 ps after it. Each clock port is advanced by its mean
# register arrival and one offset common to all sources, taken in the middle
# of the range that the port paths of every source leave.

set drive_ps  100.0
set sample_ps 50.0

set top_netlist  $::env(ADVANCE_TOP_NETLIST)
set top_spef     $::env(ADVANCE_TOP_SPEF)
set part_netlist $::env(ADVANCE_PART_NETLIST)
set part_spef    $::env(ADVANCE_PART_SPEF)
set out          $::env(ADVANCE_OUT)
set partitions   {u_subchannel0 u_subchannel1 u_subchannel2 u_subchannel3}

foreach file [concat $::env(ADVANCE_LIBS) [list $top_netlist $top_spef $part_netlist $part_spef]] {
    if {![file readable $file]} {
        puts "FAIL advance (missing $file)"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib $::env(ADVANCE_LIBS) {
    read_liberty $lib
}
read_verilog $part_netlist
read_verilog $top_netlist
if {[catch {link_design dfi_gearbox} message]} {
    puts "FAIL advance (link: $message)"
    exit 1
}

# ----------------------------------------------------------------------------
# Clocks and ports
# ----------------------------------------------------------------------------

# Every source passes its mux, as in the run, with no uncertainty, no
# derate and no path between two sources.
set here [pwd]
source constraints/dfi_gearbox/clocks.sdc
cd $here
set sources {dfi_clk_h dfi_clk_l phy_clk_h0 phy_clk_h1 phy_clk_h2 phy_clk_h3
             phy_clk_l0 phy_clk_l1 phy_clk_l2 phy_clk_l3 ring_clk}
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]
set_clock_groups -asynchronous {*}[concat {*}[lmap clock [concat $sources scan_clk] {list -group $clock}]]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

proc port_clock {clock patterns} {
    set inputs  [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    set_input_delay  0 -clock $clock -add_delay $inputs
    set_output_delay 0 -clock $clock -add_delay $outputs
}
foreach channel {0 1 2 3} {
    foreach clock {dfi_clk_h dfi_clk_l} {
        port_clock $clock "dfi${channel}_*"
    }
    port_clock phy_clk_h$channel "phy${channel}_*"
    port_clock phy_clk_l$channel "phy${channel}_*"
}
port_clock ring_clk {ring_in_* ring_out_*}

read_spef $top_spef
foreach partition $partitions {
    read_spef -path $partition $part_spef
}

# ----------------------------------------------------------------------------
# Port paths
# ----------------------------------------------------------------------------

# Worst slack per capturing clock, since every source is its own group
proc worst_slacks {direction path_delay} {
    set ports [get_ports -filter "direction == $direction" {dfi* phy* ring*}]
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst {}
    foreach end [find_timing_paths $option $ports -path_delay $path_delay -group_path_count 1] {
        set clock [get_name [get_property $end endpoint_clock]]
        set slack [get_property $end slack]
        if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
            dict set worst $clock $slack
        }
    }
    return $worst
}
set in_setup  [worst_slacks input max]
set in_hold   [worst_slacks input min]
set out_setup [worst_slacks output max]
set out_hold  [worst_slacks output min]

# ----------------------------------------------------------------------------
# Mean clock arrival
# ----------------------------------------------------------------------------

# Over the edge-triggered registers of each source, macros left out. A
# register behind a mux is reached by both of its sources, and the later of
# the two is taken, which differs by the two ICG and OR inputs alone.
proc mean_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set time [get_property $pin arrival_max_rise]
        if {$time eq "" || abs($time) > 1e20} {
            continue
        }
        set sum [expr {$sum + $time}]
        incr count
    }
    return [expr {$count ? $sum / $count : ""}]
}

# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------

# For an advance A, the output of an edge lands at A less the edge's output
# delay, and the input driven after the edge reaches its register before the
# next edge. Outputs: period - out_setup - sample <= A < period + out_hold - sample.
# Inputs: -in_hold - drive <= A <= in_setup - drive.
set failures 0
set offset_low  -1e9
set offset_high  1e9
foreach clock $sources {
    set missing {}
    foreach {name table} [list in_setup $in_setup in_hold $in_hold out_setup $out_setup out_hold $out_hold] {
        if {![dict exists $table $clock]} {
            lappend missing $name
        }
    }
    set arrival($clock) [mean_arrival $clock]
    if {$arrival($clock) eq ""} {
        lappend missing registers
    }
    if {[llength $missing]} {
        set problem($clock) "no [join $missing ,]"
        incr failures
        continue
    }
    set period $::clock_period($clock)
    set low($clock)  [expr {max($period - [dict get $out_setup $clock] - $sample_ps,
                                -[dict get $in_hold $clock] - $drive_ps)}]
    set high($clock) [expr {min($period + [dict get $out_hold $clock] - $sample_ps,
                                [dict get $in_setup $clock] - $drive_ps)}]
    set offset_low  [expr {max($offset_low, $low($clock) - $arrival($clock))}]
    set offset_high [expr {min($offset_high, $high($clock) - $arrival($clock))}]
}

# Every source gets the same offset over its mean arrival, so that the
# registers see the phases between the testbench's clocks.
set offset [expr {($offset_low + $offset_high) / 2.0}]
set file [open $out w]
puts $file [format "offset %.1f ps over the mean arrival, window %.1f to %.1f ps" $offset $offset_low $offset_high]
puts $file [format "%-12s %8s %8s %8s %8s %8s %8s  %s" clock period arrival low high advance margin status]
foreach clock $sources {
    set period $::clock_period($clock)
    if {[info exists problem($clock)]} {
        puts $file [format "%-12s %8.1f %8s %8s %8s %8s %8s  FAIL (%s)" $clock $period - - - - - \
            $problem($clock)]
        continue
    }
    set advance [expr {round($arrival($clock) + $offset)}]
    set margin  [expr {min($advance - $low($clock), $high($clock) - $advance)}]
    set status  [expr {$margin > 0 ? "PASS" : "FAIL"}]
    if {$status ne "PASS"} {
        incr failures
    }
    puts $file [format "%-12s %8.1f %8.1f %8.1f %8.1f %8d %8.1f  %s" $clock $period $arrival($clock) \
        $low($clock) $high($clock) $advance $margin $status]
}
close $file

# ----------------------------------------------------------------------------
# Crossing window
# ----------------------------------------------------------------------------

# A PHY edge that comes less than this after a DFI edge, as the registers see
# it, finds the marker launched at that edge not yet at its synchronizer, and
# the command crossing starts one edge late. It is the marker's arrival at
# the first synchronizer stage (bit 0) less the capturing flop's own clock
# arrival, each counted from its source's mean arrival.
set window 0.0
set by_channel {}
foreach channel {0 1 2 3} {
    set channel_window ""
    if {$arrival(dfi_clk_h) eq "" || $arrival(phy_clk_h$channel) eq ""} {
        set cells {}
    } else {
        set cells [get_cells u_subchannel$channel/*]
    }
    foreach cell $cells {
        if {![regexp {u_cmd_crossing\.u_marker_sync\.stage\[0\]} [get_full_name $cell]]} {
            continue
        }
        set data  [get_pins -of_objects $cell -filter "lib_pin_name == D"]
        set clock [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        if {$data eq "" || $clock eq ""} {
            continue
        }
        set launch  [expr {max([get_property $data arrival_max_rise], [get_property $data arrival_max_fall]) - $arrival(dfi_clk_h)}]
        set capture [expr {[get_property $clock arrival_max_rise] - $arrival(phy_clk_h$channel)}]
        set channel_window [expr {$launch - $capture}]
        set window [expr {max($window, $channel_window)}]
    }
    if {$channel_window eq ""} {
        puts "no marker synchronizer in u_subchannel$channel"
        incr failures
        continue
    }
    lappend by_channel [format %.0f $channel_window]
}
set file [open $out a]
puts $file [format "crossing window %.0f ps (subchannels %s)" $window [join $by_channel ", "]]
close $file

set channel [open $out r]
puts [read $channel]
close $channel
puts "[expr {$failures ? "FAIL" : "PASS"}] advance [llength $sources] clocks"
exit [expr {$failures != 0}]
