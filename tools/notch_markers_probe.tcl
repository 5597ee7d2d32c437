# ============================================================================
# notch_markers_probe.tcl : router markers at the notch ports, pins moved
# ============================================================================

# Counts laypnr's markers on a copy of the routed top as it stands, then
# with every port on the notch's top edge raised off the edge by each step
# in PROBE_STEPS (database units), its wire left as routed. Nothing is
# written back; the reports go to PROBE_OUT. Run from the project's root:
#   PROBE_DB=build/dfi_gearbox/5_route.odb PROBE_STEPS="1 24 72" PROBE_OUT=DIR \
#   laypnr -exit -no_splash -threads 4 tools/notch_markers_probe.tcl
read_db $::env(PROBE_DB)
set block [ord::get_db_block]

# The notch's top edge is the die polygon's lowest horizontal edge above 0
set notch_y ""
foreach point [[$block getDieAreaPolygon] getPoints] {
  set y [lindex $point 1]
  if {$y > 0 && ($notch_y eq "" || $y < $notch_y)} {
    set notch_y $y
  }
}
set notch_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] == $notch_y} {
        lappend notch_boxes [list [$bterm getName] $bpin $box]
      }
    }
  }
}
puts "probe: notch edge at y [expr {$notch_y / 1000.0}] um, [llength $notch_boxes] port shapes on it"

proc probe_count {label} {
  set report $::env(PROBE_OUT)/markers_$label.rpt
  detailed_route -check_only -output_drc $report -verbose 0
  set counts [dict create]
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      dict incr counts $type
    }
  }
  close $file
  puts "probe: $label [join [lmap {type count} $counts {format "%d %s" $count $type}] {, }]"
}

probe_count as_routed
set shift 0
foreach step $::env(PROBE_STEPS) {
  set boxes {}
  foreach entry $notch_boxes {
    lassign $entry name bpin box
    set layer [$box getTechLayer]
    set new [odb::dbBox_create $bpin $layer [$box xMin] [expr {[$box yMin] + $step - $shift}] \
      [$box xMax] [expr {[$box yMax] + $step - $shift}]]
    odb::dbBox_destroy $box
    lappend boxes [list $name $bpin $new]
  }
  set notch_boxes $boxes
  set shift $step
  probe_count raised_$step
}
