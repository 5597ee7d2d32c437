# ============================================================================
# detail_place.tcl : port buffers, electrical repair and legal placement
# ============================================================================

source $::env(SCRIPTS_DIR)/read_libraries.tcl
read_db $::env(RESULTS_DIR)/3_1_place_gp.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports
source $::env(REPAIR_DESIGN_TCL)

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
detailed_placement
improve_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_power
analyze_power_grid -net VDD
analyze_power_grid -net VSS

write_db      $::env(RESULTS_DIR)/3_place.odb
write_def     $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
