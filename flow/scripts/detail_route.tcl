# ============================================================================
# detail_route.tcl : detailed routing and repair on extracted wires
# ============================================================================

source $::env(SCRIPTS_DIR)/read_corners.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/read_modes.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
  -output_drc           $::env(REPORTS_DIR)/5_route_drc.rpt \
  -verbose 1

# The constraints are read on the extracted routed wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LOG_DIR)/5_route_wires.spef
read_spef  $::env(LOG_DIR)/5_route_wires.spef
read_mode_constraints

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
source $::env(REPAIR_ROUTED_TCL)
write_db $::env(RESULTS_DIR)/5_route.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# The repair routed the layout anew, so it is extracted again for the
# reports.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route.spef
read_spef  $::env(RESULTS_DIR)/5_route.spef

foreach scene [sta::scenes] {
  set name [$scene name]
  puts [format "scene %-8s setup %8.1f ps  hold %8.1f ps" $name \
    [sta::worst_slack -max -scene $name] [sta::worst_slack -min -scene $name]]
}
