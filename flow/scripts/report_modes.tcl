# ============================================================================
# report_modes.tcl : slack, skew and latency of one mode and corner
# ============================================================================

source $::env(SCRIPTS_DIR)/read_libraries.tcl
read_db $::env(TIMING_DB)

# A routed layout is extracted before the constraints are read, so that
# the port budgets measure the tree on its real wires.
set wires [expr {[info exists ::env(TIMING_WIRES)] ? $::env(TIMING_WIRES) : "placement"}]
source $::env(SET_RC_TCL)
if {$wires eq "extracted"} {
  set ::clock_tree_built 1
  set spef $::env(LOG_DIR)/[file rootname [file tail $::env(TIMING_REPORT)]].spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef  $spef
}
read_sdc $::env(MODE_SDC)
if {$wires ne "extracted"} {
  estimate_parasitics -placement
}

set corner [expr {[info exists ::env(CORNER_NAME)] ? $::env(CORNER_NAME) : "ss"}]
set report $::env(TIMING_REPORT)
set file [open $report w]
puts $file [format "mode        %s" $::env(MODE)]
puts $file [format "corner      %s" $corner]
puts $file [format "database    %s" $::env(TIMING_DB)]
puts $file [format "wns_ps      %.1f" [sta::worst_slack -max]]
puts $file [format "tns_ps      %.1f" [sta::total_negative_slack -max]]

# ----------------------------------------------------------------------------
# Hold, skew and insertion delay behind a tree
# ----------------------------------------------------------------------------
# Skew is the earliest early against the latest late arrival of the rising
# edge at the register clock pins, derates included, and insertion delay that
# latest arrival, port to clock pin.
if {$wires eq "extracted"} {
  puts $file [format "hold_ps     %.1f" [sta::worst_slack -min]]
  puts $file [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
  foreach clock [all_clocks] {
    if {[$clock is_virtual]} {
      continue
    }
    set name [get_name $clock]
    with_output_to_variable text {report_clock_latency -clock $name}
    if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s*([-0-9.]+) skew} \
          $text -> earliest latest skew]} {
      continue
    }
    puts $file [format "clock %-10s insertion %6.1f ps  skew %5.1f ps  mean %6.1f ps" \
      $name $latest $skew [mean_clock_arrival $name]]
  }
}
puts $file ""
close $file

report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 >> $report
if {$wires eq "extracted"} {
  report_checks -path_delay min -group_path_count 10 -format end >> $report
  report_checks -path_delay min -fields {fanout capacitance slew} -digits 1 >> $report
  report_clock_skew >> $report
  report_clock_skew -hold >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}
