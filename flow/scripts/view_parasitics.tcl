# ============================================================================
# view_parasitics.tcl : hand-off SPEF of a routed level
# ============================================================================

# The SPEF is named for no corner because the rules file holds one. Should
# the kit add corners, the run stops here, so that a slow and a fast SPEF
# are written instead of one unnamed.
set rules [open $::env(RCX_RULES)]
set models [regexp -all -line {^DensityModel\s} [read $rules]]
close $rules
if {$models != 1} {
  error "$::env(RCX_RULES) holds $models extraction corners, not one: write a slow and a fast SPEF"
}

source $::env(SCRIPTS_DIR)/read_libraries.tcl
read_db $::env(VIEW_DB)
source $::env(SET_RC_TCL)

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_SPEF)
