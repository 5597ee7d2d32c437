# ============================================================================
# eco_path_groups.tcl : an ECO's hold cells by the clocks of their paths
# ============================================================================

# Run in sta with the partition's netlist, SPEF, libraries of one corner,
# a mode's SDC and the list of added cells. Each cell is counted under the
# pair of launch and capture clocks of the registers and ports around it:
# the capture clocks of the endpoints in its fanout and the launch clocks of
# the startpoints in its fanin.

foreach lib $::env(GROUP_LIBS) {
  read_liberty $lib
}
read_verilog $::env(GROUP_NETLIST)
link_design $::env(GROUP_TOP)
set ::clock_tree_built 1
set ::boundary_corner $::env(GROUP_CORNER)
# The port budgets' reference register is chosen when the SDC is read, so
# the wires come first
read_spef $::env(GROUP_SPEF)
read_sdc $::env(GROUP_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

proc register_clocks {pins} {
  set names {}
  foreach pin $pins {
    if {[get_property -quiet $pin direction] eq ""} {
      lappend names port
      continue
    }
    set cell [get_cells -of_objects $pin]
    set found 0
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
      foreach clock [get_property $clock_pin clocks] {
        lappend names [get_name $clock]
        set found 1
      }
    }
    if {!$found} {
      lappend names [expr {[llength [get_property $pin clocks]] ? [get_name [lindex [get_property $pin clocks] 0]] : "none"}]
    }
  }
  return [lsort -unique $names]
}

set names [split [string trim [read [open $::env(GROUP_CELLS)]]] \n]
set groups [dict create]
set missing 0
foreach name $names {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    incr missing
    continue
  }
  set input  [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set ends   [get_fanout -from $output -endpoints_only -flat]
  set starts [get_fanin -to $input -startpoints_only -flat]
  set key "[join [register_clocks $starts] ,] -> [join [register_clocks $ends] ,]"
  dict incr groups $key
}

puts "hold cells by launch and capture clocks ($::env(GROUP_SDC), $::env(GROUP_CORNER))"
foreach key [lsort [dict keys $groups]] {
  puts [format "  %-60s %5d" $key [dict get $groups $key]]
}
puts "cells not found: $missing of [llength $names]"
if {$missing} {
  exit 1
}
