# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
foreach lib $::env(SYNTH_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $parameter
}
read_rtl -top $::env(DESIGN_NAME) -ignore_assertions {*}$parameters {*}$::env(VERILOG_FILES)

# ----------------------------------------------------------------------------
# Registers and kit cells
# ----------------------------------------------------------------------------
# Registers keep their names and polarity, and constant or equal ones stay, so
# that the sign-off RTL check and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells
set_tie_cells -per_port

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The mode files read the speed grade's settings in constraints/grade.tcl,
# one folder above their own. A file that cannot be read is only a warning
# here, so the make rule stops on one (tools/tools.mk).
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) -read_dir [file normalize constraints] $::env(SDC_FILE)

# Clock gates whose enable is constant would otherwise be removed.
set_dont_touch [get_cells -filter "ref_name =~ ICG*"]

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(RESULTS_DIR)/1_synth_stages

report_results                 > $::env(REPORTS_DIR)/synth_results.txt
report_cell_usage              > $::env(REPORTS_DIR)/synth_stat.txt
report_estimate -path_count 4  > $::env(REPORTS_DIR)/synth_estimate.txt
write_register_record $::env(REPORTS_DIR)/synth_registers.tsv
write_netlist $::env(RESULTS_DIR)/1_synth.v
