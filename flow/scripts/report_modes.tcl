# ============================================================================
# report_modes.tcl : setup slack of one mode on a placed database
# ============================================================================

source $::env(SCRIPTS_DIR)/read_libraries.tcl
read_db $::env(TIMING_DB)
read_sdc $::env(MODE_SDC)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

set report $::env(TIMING_REPORT)
set file [open $report w]
puts $file [format "mode     %s" $::env(MODE)]
puts $file [format "database %s" $::env(TIMING_DB)]
puts $file [format "wns_ps   %.1f" [sta::worst_slack -max]]
puts $file [format "tns_ps   %.1f" [sta::total_negative_slack -max]]
close $file

report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 >> $report
