# ============================================================================
# floorplan.tcl : outline, scan flops, pins, taps and power grid
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
source $::env(SCRIPTS_DIR)/read_libraries.tcl
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# The flops take their scan twins before the core is sized, so that the
# starting utilization holds for the netlist that placement starts from.
source $::env(SCRIPTS_DIR)/scan_swap.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core is sized from the cell area with scan flops at the starting
# utilization, with the aspect ratio of the plan, in whole rows and sites.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

set core_area   [expr {$cell_area * 100.0 / $::env(CORE_UTILIZATION)}]
set rows        [expr {round(sqrt($core_area * $::env(CORE_ASPECT_RATIO)) / $row_height)}]
set sites       [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]

# A partition's outline is part of its hand-off, and the top's supply pairs
# and pin gaps are laid out for it, so the level may hold its core size.
if {[info exists ::env(CORE_ROWS)] && $::env(CORE_ROWS) ne ""} {
  set rows  $::env(CORE_ROWS)
  set sites $::env(CORE_SITES)
}
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set margin      $::env(CORE_MARGIN)

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

set report [open $::env(REPORTS_DIR)/floorplan.txt w]
puts $report [format "cell area, scan flops  %9.1f um2" $cell_area]
puts $report [format "core                   %9.3f x %.3f um, %d rows of %d sites" \
  $core_width $core_height $rows $sites]
puts $report [format "die                    %9.3f x %.3f um" \
  [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
puts $report [format "utilization            %9.1f %% of the core" \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Pins, taps and grid
# ----------------------------------------------------------------------------
source $::env(IO_PLACEMENT_TCL)

tapcell -distance $::env(TAPCELL_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME)

source $::env(PDN_TCL)

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# Utilization once the taps are in
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
puts $report [format "with taps              %9.1f um2, %.1f %% of the core" \
  $placed_area [expr {100.0 * $placed_area / ($core_width * $core_height)}]]
close $report

write_db  $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
