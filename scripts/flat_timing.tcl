# ============================================================================
# flat_timing.tcl : flat timing of the top with its partitions
# ============================================================================

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

#   item               limit
set limit(setup_ps)    0.0
set limit(hold_ps)     0.0
set limit(unannotated) 0
set limit(black_boxes) 0

# ----------------------------------------------------------------------------
# Run settings
# ----------------------------------------------------------------------------

set mode          $::env(FLAT_MODE)
set corner        $::env(FLAT_CORNER)
set out_dir       $::env(FLAT_OUT)
set top_netlist   $::env(FLAT_TOP_NETLIST)
set top_spef      $::env(FLAT_TOP_SPEF)
set part_netlist  $::env(FLAT_PART_NETLIST)
set part_spef     $::env(FLAT_PART_SPEF)
set sdc           constraints/dfi_gearbox/$mode.sdc
# With FLAT_SDC_DIR the top's hand-off constraints are read instead, whose
# port budgets count from the reference registers that the top's own timing
# chose. Resolved here, the mode's file would take them from the mean over
# the partitions' flops as well.
# A speed grade other than the default (DFI_GRADE) reads the mode files at
# that grade, or the grade's hand-off constraints, named NAME_GRADE_MODE_CORNER.
set grade_tag ""
if {[info exists ::env(DFI_GRADE)] && $::env(DFI_GRADE) ne "" && $::env(DFI_GRADE) ne "8000"} {
    set grade_tag _$::env(DFI_GRADE)
}
if {[info exists ::env(FLAT_SDC_DIR)] && $::env(FLAT_SDC_DIR) ne ""} {
    set sdc $::env(FLAT_SDC_DIR)/dfi_gearbox${grade_tag}_${mode}_${corner}.sdc
}
set partitions    {u_subchannel0 u_subchannel1 u_subchannel2 u_subchannel3}
set name          flat/$mode/$corner

file mkdir $out_dir
set problems {}

proc fail_early {name problem} {
    puts "FAIL $name setup - hold - ($problem)"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set inputs [concat $::env(FLAT_LIBS) [list $top_netlist $part_netlist $sdc]]
if {$top_spef ne "none"} {
    lappend inputs $top_spef
}
lappend inputs $part_spef
foreach file $inputs {
    if {![file readable $file]} {
        fail_early $name "missing $file"
    }
}

# Every cell library must be of the session's corner
set corner_tag [dict get {ss _SS_ tt _TT_ ff _FF_} $corner]
foreach lib $::env(FLAT_LIBS) {
    if {[string match *asap7sc7p5t* [file tail $lib]] && ![string match "*$corner_tag*" [file tail $lib]]} {
        fail_early $name "library [file tail $lib] is not of corner $corner"
    }
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# The partition is read as a module, so its Liberty view is left out.
read_verilog $part_netlist
read_verilog $top_netlist
if {[catch {link_design dfi_gearbox} message]} {
    fail_early $name "link: $message"
}

# Physical-only cells (taps, fillers, decaps) have no Liberty view and link
# as empty black boxes, which is harmless. Any other black box is a fault.
set black_boxes 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    if {[get_lib_cells -quiet */[get_property $cell ref_name]] ne ""} {
        continue
    }
    if {![regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} {
        incr black_boxes
        if {$black_boxes <= 5} {
            puts "black box: [get_full_name $cell] ([get_property $cell ref_name])"
        }
    }
}
if {$black_boxes > $limit(black_boxes)} {
    lappend problems "$black_boxes black boxes"
}
foreach partition $partitions {
    set cell [get_cells -quiet $partition]
    if {$cell eq "" || ![get_property $cell is_hierarchical]} {
        lappend problems "$partition is not linked as a module"
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Set as sign-off sets them: on-chip variation, recovery and removal, and
# inferred clock-gating checks.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# The port budgets count from the register nearest the mean clock arrival,
# chosen when the SDC is read, so the parasitics are read first: without
# wires the tree's arrivals lack every wire delay, and the chosen register
# can stand well off the mean. The SDC sets the port loads before it asks
# for an arrival, so they reach the nets' reduced models. The tree also
# needs the marker before the SDC and every real clock propagated after it.
if {$top_spef ne "none"} {
    read_spef $top_spef
}
foreach partition $partitions {
    read_spef -path $partition $part_spef
}
set ::clock_tree_built 1
set here [pwd]
read_sdc $sdc
cd $here
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# Every driver without parasitics is listed. A tie cell's constant and a
# driver whose net reaches no input have no timing to lose, so they are
# listed apart and do not count against the limit; every other one does.
with_output_to_variable detail {report_parasitic_annotation -report_unannotated}
set counted  {}
set constant {}
set unloaded {}
foreach line [split $detail \n] {
    set pin_name [string trim $line]
    if {$pin_name eq "" || [string match "Found *" $pin_name]} { continue }
    # A port, or a name that is no pin, always counts
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
        lappend counted $pin_name
        continue
    }
    set cells [get_cells -quiet -of_objects $pin]
    if {[llength $cells] && [string match TIE* [get_property $cells ref_name]]} {
        lappend constant $pin_name
        continue
    }
    set net   [get_nets -quiet -of_objects $pin]
    set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] : 0}]
    if {$loads == 0} {
        lappend unloaded $pin_name
    } else {
        lappend counted $pin_name
    }
}
if {![regexp {Found (\d+) (?:partially )?unannotated drivers} $detail] && [llength $counted] + [llength $constant] + [llength $unloaded] > 0} {
    lappend problems "annotation report not understood"
}
set unannotated [llength $counted]
set file [open $out_dir/annotation.rpt w]
puts $file "counted ([llength $counted]):"
foreach pin_name $counted { puts $file "  $pin_name" }
puts $file "tie cell constants, not counted ([llength $constant]):"
foreach pin_name $constant { puts $file "  $pin_name" }
puts $file "drivers of nets without loads, not counted ([llength $unloaded]):"
foreach pin_name $unloaded { puts $file "  $pin_name" }
close $file
if {$unannotated > $limit(unannotated)} {
    if {$top_spef eq "none"} {
        lappend problems "$unannotated drivers unannotated, no top parasitics"
    } else {
        lappend problems "$unannotated drivers unannotated"
    }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

set report $out_dir/timing.rpt
set file [open $report w]
puts $file [format "%-14s %s" mode $mode]
puts $file [format "%-14s %s" corner $corner]
puts $file [format "%-14s %s" top $top_netlist]
puts $file [format "%-14s %s" top_spef $top_spef]
puts $file [format "%-14s %s" partition $part_netlist]
puts $file [format "%-14s %s" partition_spef $part_spef]
puts $file [format "%-14s %.1f ps" setup_wns $setup_wns]
puts $file [format "%-14s %.1f ps" setup_tns $setup_tns]
puts $file [format "%-14s %.1f ps" hold_wns $hold_wns]
puts $file [format "%-14s %.1f ps" hold_tns $hold_tns]
puts $file [format "%-14s %d" unannotated $unannotated]
puts $file [format "%-14s %d tie cell constants, %d drivers without loads" not_counted [llength $constant] [llength $unloaded]]
close $file

report_tns -max                                     >> $report
report_worst_slack -max                             >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -fields {slew capacitance fanout} -digits 1 >> $report

if {$setup_wns < $limit(setup_ps)} {
    lappend problems "setup"
}
if {$hold_wns < $limit(hold_ps)} {
    lappend problems "hold"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set verdict(flat_timing) [expr {[llength $problems] ? "FAIL" : "PASS"}]
set line [format "%s %s setup %.1f hold %.1f" $verdict(flat_timing) $name $setup_wns $hold_wns]
if {[llength $problems]} {
    append line " ([join $problems {, }])"
}
puts $line
puts [format "  setup TNS %.1f ps, hold TNS %.1f ps" $setup_tns $hold_tns]

# Further checks that share this session. Each sets verdict(NAME), and the
# exit status counts those named in FLAT_EXIT_ON (all of them by default).
set session_problems [lsearch -all -inline -not -regexp $problems {^(setup|hold)$}]
set checks [split [expr {[info exists ::env(FLAT_ALSO)] ? $::env(FLAT_ALSO) : ""}] ,]
foreach check $checks {
    if {$check ne ""} {
        source [file join [file dirname [file normalize [info script]]] $check.tcl]
    }
}

set counted [array names verdict]
if {[info exists ::env(FLAT_EXIT_ON)] && $::env(FLAT_EXIT_ON) ne ""} {
    set counted [split $::env(FLAT_EXIT_ON) ,]
}
set status 0
foreach check $counted {
    if {![info exists verdict($check)] || $verdict($check) ne "PASS"} {
        set status 1
    }
}
exit $status
