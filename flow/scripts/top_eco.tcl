# ==============================================================================
# top_eco.tcl : dfi_gearbox on the ECO partition's views, released layout
# ==============================================================================

source $::env(SCRIPTS_DIR)/top_scenes.tcl
read_db $::env(ECO_START)/5_route.odb

# The start as sign-off's frozen table reads it: the released routed top
# before fill, which the released flow keeps only as a database. The nets
# that scan stitching named as their lockup latches are renamed first, as
# the released finish step renames them, since a netlist reader refuses
# them.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL" && ![llength [$net getBTerms]]} {
    $net rename [$net getName]_net
  }
}
write_def $::env(RESULTS_DIR)/start.def
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/top_modes.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)
set_extraction_rules_file $::env(RCX_RULES)

# ------------------------------------------------------------------------------
# Hold repair where the partition views leave less than the margin
# ------------------------------------------------------------------------------

# Start cells are locked, so that legalisation moves only new cells
set block [ord::get_db_block]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

source $::env(ECO_REPAIR_TCL)

set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
  } elseif {[dict get $start_cells $name] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco added  total $added cells"

# ------------------------------------------------------------------------------
# Router markers
# ------------------------------------------------------------------------------

source $::env(ROUTE_MARKERS_TCL)
write_db $::env(RESULTS_DIR)/5_route.odb

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so it comes after the database is
# written.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route.spef
read_spef  $::env(RESULTS_DIR)/5_route.spef

set failed {}
foreach scene [sta::scenes] {
  set name [$scene name]
  set setup [sta::worst_slack -max -scene $name]
  set hold  [sta::worst_slack -min -scene $name]
  puts [format "eco scene %-10s setup %8.1f ps  hold %8.1f ps" $name $setup $hold]
  if {$setup < 0} { lappend failed "$name setup" }
  if {$hold < 0}  { lappend failed "$name hold" }
}
if {[llength $failed]} {
  error "eco: [join $failed {, }]"
}
