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
# PHY ports
# ------------------------------------------------------------------------------

# Each PHY port sits on its partition pin at the south edge. Their nets stay
# as they are, because a buffer would have to stand in the strip, a partition
# height away.
set phy_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION_CELL)} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] && [[$iterm getBBox] yMin] == [[$inst getBBox] yMin]} {
      lappend phy_nets [$net getName]
    }
  }
}
set_dont_touch $phy_nets

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/top_scan_stitch.tcl

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Ports under case analysis (scan_en, test_mode) are buffered too, so that the
# scan enable reaching every scan flop gets a tree.
estimate_parasitics -placement
buffer_ports
repair_design -case_ports
repair_tie_fanout -separation $::env(TIE_SEPARATION) [get_lib_pins */[lindex $::env(TIEHI_CELL_AND_PORT) 0]/[lindex $::env(TIEHI_CELL_AND_PORT) 1]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) [get_lib_pins */[lindex $::env(TIELO_CELL_AND_PORT) 0]/[lindex $::env(TIELO_CELL_AND_PORT) 1]]

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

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
