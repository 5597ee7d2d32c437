# ============================================================================
# view_timing.tcl : a routed level timed from its hand-off views
# ============================================================================

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

#   item                 limit
set limit(sdc_warnings)  0
set limit(spef_warnings) 0
set limit(unannotated)   0
set limit(black_boxes)   0

set top      $::env(VIEW_TOP)
set mode     $::env(VIEW_MODE)
set corner   $::env(VIEW_CORNER)
set name     view/$top/$mode/$corner
set problems {}

# One step, echoed, with its warnings counted
proc step {label command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$status} {
    puts "FAIL $::name setup - hold - ($label: $message)"
    exit 1
  }
  set ::warnings($label) [regexp -all -line {^Warning} $output]
}

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------
step libraries {
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
}
step netlist {
  read_verilog $::env(VIEW_NETLIST)
  link_design $top
}

# Physical-only cells (taps, fillers, decaps) have no Liberty view and
# link as empty black boxes. Any other black box is a fault.
set black_boxes 0
foreach cell [get_cells -hierarchical *] {
  set ref [get_property $cell ref_name]
  if {[get_lib_cells -quiet */$ref] eq "" && ![regexp {^(TAPCELL|FILLER|DECAP)} $ref]} {
    incr black_boxes
    puts "black box: [get_full_name $cell] ($ref)"
  }
}
if {$black_boxes > $limit(black_boxes)} {
  lappend problems "$black_boxes black boxes"
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# Set as the flat timing sets them. The SPEF is read after the SDC, so that
# the port loads reach the reduced nets.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

step sdc  [list read_sdc $::env(VIEW_SDC)]
step spef [list read_spef $::env(VIEW_SPEF)]
foreach item {sdc spef} {
  if {$warnings($item) > $limit(${item}_warnings)} {
    lappend problems "$warnings($item) warnings reading the [string toupper $item]"
  }
}

# A tie cell's constant and a driver whose net reaches no load have no
# timing to lose, so they are listed apart. Every other unannotated driver
# counts.
with_output_to_variable detail {report_parasitic_annotation -report_unannotated}
set counted  {}
set constant {}
set unloaded {}
foreach line [split $detail \n] {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [string match "Found *" $pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    lappend counted $pin_name
    continue
  }
  set cell [get_cells -of_objects $pin]
  set net  [get_nets -quiet -of_objects $pin]
  if {[string match TIE* [get_property $cell ref_name]]} {
    lappend constant $pin_name
  } elseif {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
    lappend unloaded $pin_name
  } else {
    lappend counted $pin_name
  }
}
if {![regexp {Found \d+ unannotated drivers} $detail]} {
  lappend problems "annotation report not understood"
}
if {[llength $counted] > $limit(unannotated)} {
  lappend problems "[llength $counted] drivers unannotated"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

set report [open $::env(VIEW_REPORT) w]
foreach {item value} [list mode $mode corner $corner netlist $::env(VIEW_NETLIST) \
                           sdc $::env(VIEW_SDC) spef $::env(VIEW_SPEF)] {
  puts $report [format "%-22s %s" $item $value]
}
foreach {item value} [list library_warnings $warnings(libraries) netlist_warnings $warnings(netlist) \
                           sdc_warnings $warnings(sdc) spef_warnings $warnings(spef) \
                           black_boxes $black_boxes unannotated [llength $counted] \
                           tie_constants [llength $constant] unloaded_drivers [llength $unloaded]] {
  puts $report [format "%-22s %d" $item $value]
}
foreach {item value} [list setup_wns_ps $setup_wns setup_tns_ps $setup_tns \
                           hold_wns_ps $hold_wns hold_tns_ps $hold_tns] {
  puts $report [format "%-22s %.1f" $item $value]
}
foreach pin_name [concat $counted $constant $unloaded] {
  puts $report [format "%-22s %s" unannotated_driver $pin_name]
}
puts $report ""
close $report

report_checks -path_delay max -group_path_count 3 -format end >> $::env(VIEW_REPORT)
report_checks -path_delay min -group_path_count 3 -format end >> $::env(VIEW_REPORT)
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 >> $::env(VIEW_REPORT)
report_checks -path_delay min -fields {slew capacitance fanout} -digits 1 >> $::env(VIEW_REPORT)

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
# Slack is reported and not judged, because this session checks the views
# and the flow and sign-off judge the timing.
set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
set line [format "%s %s setup %.1f hold %.1f" $verdict $name $setup_wns $hold_wns]
if {[llength $problems]} {
  append line " ([join $problems {, }])"
}
set report [open $::env(VIEW_REPORT) a]
puts $report ""
puts $report $line
close $report
puts $line
exit [expr {[llength $problems] > 0}]
