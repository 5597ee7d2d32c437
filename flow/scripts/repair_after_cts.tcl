# ============================================================================
# repair_after_cts.tcl : setup and hold repair on the built trees
# ============================================================================

source $::env(SCRIPTS_DIR)/read_corners.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb

# The port budgets count from the mean clock arrival at the port registers,
# which the constraints measure once the tree is marked as built and its
# wires are estimated.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/read_modes.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
read_mode_constraints

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# All six scenes are loaded, so hold padding for the low and scan modes is
# weighed against the setup of the high mode.
estimate_parasitics -placement
source $::env(REPAIR_DESIGN_TCL)
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
foreach scene [sta::scenes] {
  set name [$scene name]
  puts [format "scene %-8s setup %8.1f ps  tns %9.1f ps  hold %8.1f ps" $name \
    [sta::worst_slack -max -scene $name] [sta::total_negative_slack -max -scene $name] \
    [sta::worst_slack -min -scene $name]]
}
foreach scene [sta::scenes] {
  report_clock_latency -scenes [$scene name]
}
report_design_area

write_db      $::env(RESULTS_DIR)/4_cts.odb
write_verilog $::env(RESULTS_DIR)/4_cts.v
