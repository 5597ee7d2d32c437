# ==============================================================================
# top_spares.tcl : spare-cell groups for a later metal-only change
# ==============================================================================

# Sourced by top_place.tcl once the scan chains are stitched and timing is
# repaired, so that no spare joins a chain or a repair. SPARE_GROUPS groups
# stand spread over the top's rows: each group is SPARE_CELLS (two
# inverters, a NAND2, a NOR2, an AO22 that serves as a 2:1 multiplexer with
# one of the inverters on its select, and a flop), all inputs tied to the
# group's own tie-low cell and all outputs left open. Every spare is named
# spare_g<group>_<role>, so that a later change finds it by name. Their
# instances and nets are dont_touch, which keeps repair and resizing off
# them; the flop is left free, since the tree builder stops on a dont_touch
# flop, and with its clock tied low no tree reaches it.

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set groups $::env(SPARE_GROUPS)

# Rows of the top's own, outside the partitions, widest first for a spread
# that covers the strip and the channels
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $rows]} { error "spares: no rows" }
set rows [lsort -integer -index 1 $rows]

set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
if {$tie_master eq "NULL"} { error "spares: no cell $::env(SPARE_TIE_CELL)" }

set spare_insts {}
set spare_nets  {}
set flops       {}
for {set group 0} {$group < $groups} {incr group} {
  # Group g sits on the row at fraction (g + 0.5) / groups of the rows'
  # height order and at a column that steps through seven positions, so
  # that neighbours in the list stand apart in both directions.
  set row   [lindex $rows [expr {int(($group + 0.5) * [llength $rows] / $groups)}]]
  lassign $row x0 y0 x1 y1
  set column [expr {(($group * 3) % 7 + 0.5) / 7.0}]
  set x     [expr {round($x0 + ($x1 - $x0) * $column)}]
  set prefix [format "spare_g%02d" $group]

  set tie [odb::dbInst_create $block $tie_master ${prefix}_tielo]
  $tie setLocation $x $y0
  $tie setPlacementStatus PLACED
  set low [odb::dbNet_create $block ${prefix}_lo]
  [$tie findITerm [lindex $::env(TIELO_CELL_AND_PORT) 1]] connect $low
  lappend spare_insts ${prefix}_tielo
  lappend spare_nets  ${prefix}_lo

  set offset 0
  foreach entry $::env(SPARE_CELLS) {
    lassign [split $entry :] role cell
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { error "spares: no cell $cell" }
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    set offset [expr {$offset + [$tie_master getWidth] + [$master getWidth]}]
    $inst setLocation [expr {$x + $offset}] $y0
    $inst setPlacementStatus PLACED
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} { continue }
      if {[$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $low
      }
    }
    if {[string match DFF* $cell]} {
      lappend flops ${prefix}_$role
    } else {
      lappend spare_insts ${prefix}_$role
    }
  }
}

set_dont_touch [get_cells $spare_insts]
set_dont_touch [get_nets $spare_nets]
puts "spares: $groups groups, [expr {[llength $spare_insts] + [llength $flops]}] cells, [llength $flops] of them flops"
