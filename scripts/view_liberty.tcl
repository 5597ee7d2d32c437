# ============================================================================
# view_liberty.tcl : a level's Liberty views read by the timer
# ============================================================================

set cell     $::env(VIEW_CELL)
set problems {}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Each view is read on its own and its warnings counted. The pins of every
# corner must match those of the first.
set rows {}
set first ""
foreach lib $::env(VIEW_LIBS) {
  set library [file rootname [file tail $lib]]

  sta::redirect_string_begin
  set status [catch {read_liberty $lib} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$status} {
    lappend problems "$library: $message"
    continue
  }
  set warnings [regexp -all -line {^Warning} $output]

  set lib_cell [get_lib_cells -quiet $library/$cell]
  if {$lib_cell eq ""} {
    lappend problems "$library holds no $cell"
    continue
  }

  # Bus ports come with their bits, and only the bits are compared
  set ports {}
  foreach pin [get_lib_pins -of_objects $lib_cell] {
    dict set ports [get_name $pin] [get_property $pin direction]
  }
  foreach name [dict keys $ports] {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
      dict unset ports $bus
    }
  }
  set pins [lsort [lmap {name direction} $ports {list $name $direction}]]
  set arcs [llength [$lib_cell timing_arc_sets]]
  set other 0
  if {$first eq ""} {
    set first $pins
  } else {
    foreach pin [concat $pins $first] {
      if {($pin in $pins) != ($pin in $first)} {
        incr other
      }
    }
    if {$other} {
      lappend problems "$library: $other pins differ from the first view"
    }
  }
  lappend rows [list $library $warnings [llength $pins] $arcs $other]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $::env(VIEW_REPORT) w]
puts $report [format "%-20s %8s %6s %9s %11s" library warnings pins arc_sets other_pins]
foreach row $rows {
  puts $report [format "%-20s %8d %6d %9d %11d" {*}$row]
}
puts $report ""
set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
set line "$verdict view/$cell/liberty [llength $rows] of [llength $::env(VIEW_LIBS)] views read"
if {[llength $problems]} {
  append line " ([join $problems {, }])"
}
puts $report $line
close $report
puts $line
exit [expr {[llength $problems] > 0}]
