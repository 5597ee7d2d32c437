# ============================================================================
# global_place.tcl : timing-driven global placement and scan stitching
# ============================================================================

source $::env(SCRIPTS_DIR)/read_libraries.tcl
read_db $::env(RESULTS_DIR)/2_floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_placement -timing_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_worst_slack -max
report_tns

# The constraints bound the scan inputs only once they reach the chains, so
# slack after stitching is read in the next session.
source $::env(SCRIPTS_DIR)/scan_stitch.tcl

write_db      $::env(RESULTS_DIR)/3_1_place_gp.odb
write_def     $::env(RESULTS_DIR)/3_1_place_gp.def
write_verilog $::env(RESULTS_DIR)/3_1_place_gp.v
