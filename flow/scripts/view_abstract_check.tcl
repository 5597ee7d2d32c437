# ============================================================================
# view_abstract_check.tcl : hand-off LEF and Liberty read by the router
# ============================================================================

set cell     [file rootname [file tail $::env(VIEW_LEF)]]
set problems {}

# One read, echoed, with its warnings counted
proc read_counted {command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$status} {
    error "$command: $message"
  }
  return [regexp -all -line {^\[WARNING} $output]
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
set lef_warnings [read_counted [list read_lef $::env(VIEW_LEF)]]

set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
  error "$::env(VIEW_LEF) defines no $cell"
}
if {[$master getType] ne "BLOCK"} {
  lappend problems "class [$master getType], not BLOCK"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

set lef_pins {}
set supplies 0
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    incr supplies
    continue
  }
  dict set lef_pins [$term getName] [string tolower [$term getIoType]]
}

# ----------------------------------------------------------------------------
# Liberty views against the abstract
# ----------------------------------------------------------------------------
set rows {}
foreach lib $::env(VIEW_LIBS) {
  set library [file rootname [file tail $lib]]
  set warnings [read_counted [list read_liberty $lib]]
  set lib_cell [get_lib_cells -quiet $library/$cell]
  if {$lib_cell eq ""} {
    lappend problems "$library holds no $cell"
    continue
  }

  # Bus ports come with their bits, which alone match the LEF's pins
  set lib_pins {}
  foreach pin [get_lib_pins -of_objects $lib_cell] {
    dict set lib_pins [get_name $pin] [get_property $pin direction]
  }
  foreach name [dict keys $lib_pins] {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
      dict unset lib_pins $bus
    }
  }

  set only_lef {}
  set turned   {}
  dict for {name direction} $lef_pins {
    if {![dict exists $lib_pins $name]} {
      lappend only_lef $name
    } elseif {[dict get $lib_pins $name] ne $direction} {
      lappend turned $name
    }
  }
  set only_lib {}
  foreach name [dict keys $lib_pins] {
    if {![dict exists $lef_pins $name]} {
      lappend only_lib $name
    }
  }
  foreach {count label} [list [llength $only_lef] "pins only in the LEF" \
                              [llength $only_lib] "pins only in the Liberty view" \
                              [llength $turned] "pins of another direction"] {
    if {$count} {
      lappend problems "$library: $count $label"
    }
  }
  lappend rows [list $library $warnings [dict size $lib_pins] [llength $only_lef] \
    [llength $only_lib] [llength $turned] [lrange [concat $only_lef $only_lib $turned] 0 4]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $::env(VIEW_REPORT) w]
puts $report [format "%-16s %s" cell $cell]
puts $report [format "%-16s %s" lef $::env(VIEW_LEF)]
puts $report [format "%-16s %s" class [$master getType]]
puts $report [format "%-16s %.3f x %.3f um" size \
  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
puts $report [format "%-16s %d signal, %d supply" pins [dict size $lef_pins] $supplies]
puts $report [format "%-16s %d" lef_warnings $lef_warnings]
puts $report ""
puts $report [format "%-20s %8s %6s %9s %9s %9s  %s" library warnings pins only_lef only_lib direction first]
foreach row $rows {
  puts $report [format "%-20s %8d %6d %9d %9d %9d  %s" {*}$row]
}
puts $report ""
set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
set line "$verdict view/$cell/router [dict size $lef_pins] pins, [llength $rows] Liberty views"
if {[llength $problems]} {
  append line " ([join $problems {, }])"
}
puts $report $line
close $report
puts $line
if {[llength $problems]} {
  exit 1
}
