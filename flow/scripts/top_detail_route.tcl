# ==============================================================================
# top_detail_route.tcl : dfi_gearbox detailed routing and repair
# ==============================================================================

source $::env(SCRIPTS_DIR)/top_scenes.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/top_modes.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)
set_extraction_rules_file $::env(RCX_RULES)

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# Below M7 the partitions are closed by the floorplan's obstructions, so the
# top crosses them on M7 alone.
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

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------

source $::env(TOP_ROUTED_REPAIR_TCL)

foreach scene [sta::scenes] {
  set name [$scene name]
  puts [format "scene %-8s setup %8.1f ps  tns %9.1f ps  hold %8.1f ps" $name \
    [sta::worst_slack -max -scene $name] [sta::total_negative_slack -max -scene $name] \
    [sta::worst_slack -min -scene $name]]
}

write_db $::env(RESULTS_DIR)/5_route.odb
