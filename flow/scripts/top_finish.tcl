# ==============================================================================
# top_finish.tcl : dfi_gearbox fillers, checks and final views
# ==============================================================================

source $::env(SCRIPTS_DIR)/read_libraries.tcl
read_db $::env(RESULTS_DIR)/5_route.odb

# ------------------------------------------------------------------------------
# Fillers
# ------------------------------------------------------------------------------

# Fillers alone: decap cells dropped in after routing can break spacing to
# the wires beside them.
filler_placement $::env(FINISH_FILL_CELLS)
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement

# ------------------------------------------------------------------------------
# Net names
# ------------------------------------------------------------------------------

# A netlist reader refuses a net named as a cell, which the scan stitching
# left at each lockup latch. Such nets are renamed; the layout stays as it is.
set block   [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL" && ![llength [$net getBTerms]]} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "finish: $renamed nets renamed away from cell names"

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_antenna.rpt]
set opens    [check_wiring]
drt::check_drc -output_file $::env(REPORTS_DIR)/6_drc.rpt

set markers 0
if {[file exists $::env(REPORTS_DIR)/6_drc.rpt]} {
  set channel [open $::env(REPORTS_DIR)/6_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}

set report [open $::env(REPORTS_DIR)/6_final.txt w]
puts $report "antenna violations $antennas"
puts $report "wiring faults      $opens"
puts $report "drc markers        $markers"
close $report
report_wire_length -summary
report_design_area

# Spare cells and their places, for the integration notes
set dbu    [$block getDbUnitsPerMicron]
set spares [open $::env(REPORTS_DIR)/6_spares.txt w]
puts $spares [format "%-22s %-22s %9s %9s" instance cell x_um y_um]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match spare_g* [$inst getName]]} { continue }
  lassign [$inst getLocation] x y
  puts $spares [format "%-22s %-22s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $spares

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The DEF is written before any extraction, which would drop the router's
# patches.
write_db      $::env(RESULTS_DIR)/final.odb
write_def     $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v
