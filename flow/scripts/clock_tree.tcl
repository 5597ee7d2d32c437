# ============================================================================
# clock_tree.tcl : clock trees for all three modes
# ============================================================================

source $::env(SCRIPTS_DIR)/read_corners.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(SCRIPTS_DIR)/read_modes.tcl
read_mode_constraints
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform prices clock wires at 51 ohm/um, the layer they take has 19
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
source $::env(CLOCK_TREE_TCL)

# ----------------------------------------------------------------------------
# Trees in step
# ----------------------------------------------------------------------------
# In the scan mode one clock reaches all three ports, and paths between the
# trees are timed. The builder balances each tree alone, so the DFI and ring
# trees get buffers at their roots until their mean arrival at SS is within
# half a buffer of the PHY tree's, the largest. The buffers are kept from
# later repairs.
set ::clock_tree_built 1
estimate_parasitics -placement
set scene  [lindex $::env(MODES) 0]_ss
set target [mean_clock_arrival $::env(CTS_BALANCE_CLOCK) $scene]
set block  [ord::get_db_block]

foreach {port clock} $::env(CTS_BALANCE_PORTS) {
  set before [mean_clock_arrival $clock $scene]
  set added  0
  while {$target - [mean_clock_arrival $clock $scene] > $::env(CTS_BALANCE_STEP) / 2.0
         && $added < 16} {
    set net    [[$block findBTerm $port] getNet]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $::env(CTS_BALANCE_BUFFER) \
                  -buffer_name ${port}_balance]
    set_dont_touch $buffer
    estimate_parasitics -placement
    incr added
  }
  puts [format "balance: %-10s %2d buffers, mean arrival %.1f -> %.1f ps, target %.1f ps" \
    $port $added $before [mean_clock_arrival $clock $scene] $target]
}

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
foreach scene [sta::scenes] {
  report_clock_skew -scenes [$scene name]
}
foreach scene [sta::scenes] {
  report_clock_latency -scenes [$scene name]
}

write_db $::env(RESULTS_DIR)/4_1_cts.odb
