# ==============================================================================
# top_cts_repair.tcl : dfi_gearbox setup and hold repair on the trees
# ==============================================================================

source $::env(SCRIPTS_DIR)/top_scenes.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb

# Port budgets count from the mean clock arrival at the port registers,
# which the constraints measure once the tree is marked as built and its
# wires are estimated.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/top_modes.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
read_mode_constraints

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Every scene is loaded, so that hold padding for LOW and SCAN is
# weighed against the setup paths of HIGH that share the same cells. The
# SRAM pins need 50 ps of hold and every DFI input some, which takes more
# hold cells than the default cap of a fifth of the design allows.
estimate_parasitics -placement
source $::env(REPAIR_DESIGN_TCL)
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

detailed_placement
check_placement

# Supply pins of the cells added since placement
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
foreach scene [sta::scenes] {
  set name [$scene name]
  puts [format "scene %-8s setup %8.1f ps  tns %9.1f ps  hold %8.1f ps  hold tns %9.1f ps" $name \
    [sta::worst_slack -max -scene $name] [sta::total_negative_slack -max -scene $name] \
    [sta::worst_slack -min -scene $name] [sta::total_negative_slack -min -scene $name]]
}
report_clock_latency
report_design_area

write_db      $::env(RESULTS_DIR)/4_cts.odb
write_verilog $::env(RESULTS_DIR)/4_cts.v
