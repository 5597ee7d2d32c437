# ==============================================================================
# top_global_route.tcl : dfi_gearbox global routes, congestion and timing
# ==============================================================================

source $::env(SCRIPTS_DIR)/top_scenes.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/top_modes.tcl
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

# ------------------------------------------------------------------------------
# Routes
# ------------------------------------------------------------------------------

# Overflow is allowed here so that the congestion report is written, and is
# refused below. With the default 50 rounds of rip-up one gcell edge stayed a
# track over the reduced capacity.
set congestion $::env(REPORTS_DIR)/5_1_grt_congestion.rpt
set iterations 150
global_route -allow_congestion -congestion_iterations $iterations \
  -congestion_report_file $congestion -verbose

# ------------------------------------------------------------------------------
# Repair on routed estimates
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
proc scene_slacks {} {
  set worst_setup 1e9
  set worst_hold  1e9
  foreach scene [sta::scenes] {
    set worst_setup [expr {min($worst_setup, [sta::worst_slack -max -scene [$scene name]])}]
    set worst_hold  [expr {min($worst_hold,  [sta::worst_slack -min -scene [$scene name]])}]
  }
  return [list $worst_setup $worst_hold]
}
lassign [scene_slacks] setup_before hold_before
if {$setup_before < 0 || $hold_before < 0} {
  global_route -start_incremental
  repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN)
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_iterations $iterations \
    -congestion_report_file $congestion
  estimate_parasitics -global_routing
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/5_1_grt.txt w]
puts $report [format "before repair  setup %8.1f ps  hold %8.1f ps" $setup_before $hold_before]
foreach scene [sta::scenes] {
  set name [$scene name]
  puts $report [format "scene %-8s setup %8.1f ps  tns %9.1f ps  hold %8.1f ps" $name \
    [sta::worst_slack -max -scene $name] [sta::total_negative_slack -max -scene $name] \
    [sta::worst_slack -min -scene $name]]
}

# The congestion report lists each gcell edge over the capacity that the
# layer adjustment leaves, rounded down. An edge overflows only where its use
# passes the largest full capacity that rounds to that, since the detailed
# router may use the tracks that the adjustment holds back.
set markers  0
set overflow 0
if {[file exists $congestion]} {
  set channel [open $congestion]
  foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $channel]] {
    incr markers
    set full [expr {int(ceil(($capacity + 1) / (1.0 - $::env(GRT_LAYER_ADJUSTMENT)))) - 1}]
    if {$usage > $full} {
      incr overflow
    }
  }
  close $channel
}
puts $report "edges over the reduced capacity $markers"
puts $report "overflow                        $overflow"
close $report

lassign [scene_slacks] worst_setup worst_hold
if {$overflow > 0} {
  error "global route: $overflow gcell edges overflow, see $congestion"
}
if {$worst_setup < -$::env(ROUTE_MAX_WNS_LOSS)} {
  error "global route: setup misses by [format %.1f [expr {-$worst_setup}]] ps, too far for detailed routing"
}

write_db $::env(RESULTS_DIR)/5_1_grt.odb
