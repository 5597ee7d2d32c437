# ============================================================================
# global_route.tcl : global routes, congestion and timing on them
# ============================================================================

source $::env(SCRIPTS_DIR)/read_corners.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/read_modes.tcl
set_dont_use $::env(DONT_USE_CELLS)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(GRT_LAYER_ADJUSTMENT)

# The constraints are read on the tree stage's wire estimates, since the
# timing-driven routes below need them
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
read_mode_constraints

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
# Overflow is allowed here so that the congestion report is written, and is
# then refused below.
set congestion $::env(REPORTS_DIR)/5_1_grt_congestion.rpt
global_route -allow_congestion -congestion_report_file $congestion -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antenna.rpt

set report [open $::env(REPORTS_DIR)/5_1_grt.txt w]
set worst_setup 1e9
foreach scene [sta::scenes] {
  set name  [$scene name]
  set setup [sta::worst_slack -max -scene $name]
  set hold  [sta::worst_slack -min -scene $name]
  set worst_setup [expr {min($worst_setup, $setup)}]
  puts $report [format "scene %-8s setup %8.1f ps  hold %8.1f ps" $name $setup $hold]
}

# The congestion report is written only where gcells overflow, with one
# marker for each.
set overflow 0
if {[file exists $congestion] && [file size $congestion] > 0} {
  set channel  [open $congestion]
  set overflow [expr {max(1, [regexp -all -line {violation type} [read $channel]])}]
  close $channel
}
puts $report "overflow markers $overflow"
close $report

if {$overflow > 0} {
  error "global route: $overflow congested places, see $congestion"
}
if {$worst_setup < -$::env(ROUTE_MAX_WNS_LOSS)} {
  error "global route: setup misses by [format %.1f [expr {-$worst_setup}]] ps, more than detailed routing should start from"
}

write_db $::env(RESULTS_DIR)/5_1_grt.odb
