# ==============================================================================
# top_place.tcl : dfi_gearbox placement, scan stitching and repair
# ==============================================================================

source $::env(SCRIPTS_DIR)/read_libraries.tcl
read_db $::env(RESULTS_DIR)/2_floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# The PHY band under the partitions is kept for the PHY port buffers and
# their hold cells, so the strip's logic is placed with the band blocked.
set band_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_CELL)} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
}
set band [odb::dbBlockage_create $block 0 0 [[$block getDieArea] xMax] $band_top]

global_placement -timing_driven -density $::env(PLACE_DENSITY)

odb::dbBlockage_destroy $band

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/top_scan_stitch.tcl

# ------------------------------------------------------------------------------
# Mission select of the clock muxes
# ------------------------------------------------------------------------------

# The inverted test_mode reaches all six clock muxes from one cell, and is
# constant in every mode, so repair passes it over. Unbuffered, it had a
# slew of 0.94 ns at SS. Each mux gets a repeater chain of its own from the
# driver, with a cell at most every SELECT_REPEAT um.
set dbu           [$block getDbUnitsPerMicron]
set select_net    [[[$block findInst $::env(DFI_CLOCK_MUX)] findITerm A2] getNet]
set select_master [[ord::get_db] findMaster $::env(SELECT_BUFFER)]
lassign [[[$select_net getFirstOutput] getInst] getLocation] driver_x driver_y
set select_cells  {}
set select_nets   [list [$select_net getName]]
foreach sink [$select_net getITerms] {
  if {[$sink isOutputSignal]} { continue }
  lassign [[$sink getInst] getLocation] sink_x sink_y
  set distance [expr {(abs($sink_x - $driver_x) + abs($sink_y - $driver_y)) / double($dbu)}]
  set hops     [expr {max(1, int(ceil($distance / $::env(SELECT_REPEAT))))}]
  $sink disconnect
  set net $select_net
  for {set hop 0} {$hop < $hops} {incr hop} {
    set name select_[llength $select_cells]
    set inst [odb::dbInst_create $block $select_master $name]
    $inst setLocation [expr {round($driver_x + ($sink_x - $driver_x) * $hop / double($hops))}] \
      [expr {round($driver_y + ($sink_y - $driver_y) * $hop / double($hops))}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm Y] connect $net
    lappend select_cells $name
    lappend select_nets  ${name}_net
  }
  $sink connect $net
}
set_dont_touch [get_nets $select_nets]
puts "place: [llength $select_cells] repeaters on the mission select of the clock muxes"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Every PHY port gets its buffer here, at the port, and legalizing takes it
# into the band. Ports under case analysis (scan_en, test_mode) are buffered
# too, so that the scan enable reaching every scan flop gets a tree.
estimate_parasitics -placement
buffer_ports
repair_design -case_ports
repair_tie_fanout -separation $::env(TIE_SEPARATION) [get_lib_pins */[lindex $::env(TIEHI_CELL_AND_PORT) 0]/[lindex $::env(TIEHI_CELL_AND_PORT) 1]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) [get_lib_pins */[lindex $::env(TIELO_CELL_AND_PORT) 0]/[lindex $::env(TIELO_CELL_AND_PORT) 1]]

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/top_spares.tcl

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------

detailed_placement
improve_placement
check_placement

# Supply pins of the cells added since the floorplan
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db      $::env(RESULTS_DIR)/3_place.odb
write_def     $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
