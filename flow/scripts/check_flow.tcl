# ============================================================================
# check_flow.tcl : constraints, macros and supplies of one mode
# ============================================================================

source $::env(SCRIPTS_DIR)/read_libraries.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set faults {}

# ----------------------------------------------------------------------------
# Names that match nothing
# ----------------------------------------------------------------------------
# Each query of the constraints is counted while they are read. A query with
# -quiet may come back empty on purpose.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [checked_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(MODE_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename checked_$query $query
}
foreach entry $unmatched {
  lappend faults "matches nothing: $entry"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
# The timer lists an endpoint that only a set_max_delay bounds (in the scan
# mode, a register fed by the raw resets through the test bypass). Such an
# endpoint has a setup slack and counts as constrained, as sign-off counts it.
set listing [file join $::env(LOG_DIR) check_$::env(MODE)_endpoints.txt]
check_setup -verbose -unconstrained_endpoints > $listing
set channel [open $listing]
set lines [split [read $channel] \n]
close $channel

set open_ends {}
foreach line $lines {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} {
    continue
  }
  set pattern [string map {[ \\[ ] \\]} $name]
  set object  [get_pins -quiet $pattern]
  if {![llength $object]} {
    set object [get_ports -quiet $pattern]
  }
  if {[llength $object] && [get_property $object slack_max] < 1e29} {
    continue
  }
  lappend open_ends $name
}
if {[llength $open_ends]} {
  lappend faults "[llength $open_ends] unconstrained endpoints, such as [lrange $open_ends 0 9]"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Every macro is placed inside the core, on the manufacturing grid, and
# overlaps no other macro.
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set core  [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend faults "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name is outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend faults "macros $name and $other overlap"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Every supply pin of every cell is on a supply net of its kind, and each
# supply net is one connected grid with pins.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open_pins
      if {$open_pins <= 10} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$open_pins > 10} {
  lappend faults "[expr {$open_pins - 10}] more supply pins are not on a supply net"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -floorplanning -net [$net getName]} message]} {
      lappend faults "grid of [$net getName]: $message"
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set report [open $::env(CHECK_REPORT) a]
puts $report "mode $::env(MODE): [llength $faults] faults"
foreach fault $faults {
  puts $report "  $fault"
}
close $report
if {[llength $faults]} {
  exit 1
}
