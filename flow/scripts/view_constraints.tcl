# ============================================================================
# view_constraints.tcl : self-contained SDC of one mode and corner
# ============================================================================

source $::env(SCRIPTS_DIR)/read_libraries.tcl
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# The port budgets measure the built tree on its extracted wires, as in
# the flow's final timing, and the written file holds their result.
set ::clock_tree_built 1

# Every warning while reading comes from the constraints, and the view is
# written only when they stay within the level's allowance for the mode.
sta::redirect_string_begin
set status [catch {read_sdc $::env(MODE_SDC)} message]
set output [sta::redirect_string_end]
puts -nonewline $output
set warnings [regexp -all -line {^\[WARNING} $output]
if {$status || $warnings > $::env(SDC_WARNING_LIMIT)} {
  set reason "$::env(MODE_SDC) reads with $warnings warnings (allowed $::env(SDC_WARNING_LIMIT))"
  if {$status} {
    append reason " and the error: $message"
  }
  error $reason
}

write_sdc -no_timestamp $::env(VIEW_SDC)
puts "view_constraints: [file tail $::env(MODE_SDC)], [llength [all_clocks]] clocks, $warnings warnings"
