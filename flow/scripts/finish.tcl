# ============================================================================
# finish.tcl : antennas, fillers and the final views of the layout
# ============================================================================

source $::env(SCRIPTS_DIR)/read_libraries.tcl
read_db $::env(RESULTS_DIR)/5_route.odb

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's LEF has no antenna rules, so the check is expected to be empty.
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_antenna.rpt]

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------
# Fillers alone: decap cells dropped in after routing can break spacing to
# the wires beside them.
filler_placement $::env(FINISH_FILL_CELLS)
global_connect
check_placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
source $::env(CHECK_ROUTED_TCL)
drt::check_drc -output_file $::env(REPORTS_DIR)/6_drc.rpt

set report [open $::env(REPORTS_DIR)/6_final.txt w]
puts $report "antenna violations $antennas"
puts $report "wiring faults      $wiring_faults"
close $report
report_wire_length -summary
report_design_area

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The DEF is written before any extraction, which would drop the router's
# patches.
write_db      $::env(RESULTS_DIR)/final.odb
write_def     $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v
