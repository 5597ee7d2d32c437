# ============================================================================
# eco_hold.tcl : hold repair on a released routed layout
# ============================================================================

source $::env(SCRIPTS_DIR)/read_corners.tcl
read_db $::env(ECO_START)/5_route.odb
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/eco_modes.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)
set_extraction_rules_file $::env(RCX_RULES)

# The constraints are read on the start's extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LOG_DIR)/5_route_start.spef
read_spef  $::env(LOG_DIR)/5_route_start.spef
read_mode_constraints

proc report_scenes {label} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts [format "eco %-6s %-12s setup %8.1f ps  tns %9.1f ps  hold %8.1f ps  tns %9.1f ps" \
      $label $name [sta::worst_slack -max -scene $name] [sta::total_negative_slack -max -scene $name] \
      [sta::worst_slack -min -scene $name] [sta::total_negative_slack -min -scene $name]]
  }
}

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------
# The start is timed on the wires extracted above, and the result is
# extracted again once the database is written.
set block [ord::get_db_block]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
}

# Every start cell is locked, so that legalisation moves only new cells
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# ----------------------------------------------------------------------------
# Hold repair, routed again in rounds on extracted wires
# ----------------------------------------------------------------------------
source $::env(ECO_REPAIR_TCL)

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# ----------------------------------------------------------------------------
# Cells added, by master
# ----------------------------------------------------------------------------
set added [dict create]
set missing 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    dict incr added [[$inst getMaster] getName]
  }
}
set present [dict create]
foreach inst [$block getInsts] {
  dict set present [$inst getName] 1
}
foreach name [dict keys $start_cells] {
  if {![dict exists $present $name]} {
    incr missing
  }
}
set total 0
foreach master [lsort [dict keys $added]] {
  puts [format "eco added  %-28s %5d" $master [dict get $added $master]]
  incr total [dict get $added $master]
}
puts "eco added  total $total cells, $missing start cells removed"

write_db $::env(RESULTS_DIR)/5_route.odb

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route.spef
read_spef  $::env(RESULTS_DIR)/5_route.spef
report_scenes after

# The modes outside the repair keep setup and hold at both corners
set failed {}
foreach scene [sta::scenes] {
  set name [$scene name]
  set mode [lindex [split $name _] 0]
  if {[sta::worst_slack -max -scene $name] < 0} {
    lappend failed "$name setup"
  }
  if {$mode ni $::env(ECO_HOLD_MODES) && [sta::worst_slack -min -scene $name] < 0} {
    lappend failed "$name hold"
  }
}
if {$missing} {
  lappend failed "$missing start cells removed"
}
if {[llength $failed]} {
  error "eco: [join $failed {, }]"
}
