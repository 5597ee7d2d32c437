# ==============================================================================
# top_cts.tcl : dfi_gearbox clock trunks and leaf trees
# ==============================================================================

source $::env(SCRIPTS_DIR)/top_scenes.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(SCRIPTS_DIR)/top_modes.tcl
read_mode_constraints
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)

# The platform prices clock wires at 51 ohm/um, where M5 has 19
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set buffer [$db findMaster $::env(TRUNK_BUFFER)]

proc um {value} { return [expr {round($value * $::dbu)}] }
proc to_um {value} { return [expr {double($value) / $::dbu}] }

proc output_net {inst_name} {
  set inst [$::block findInst $inst_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  error "no output net on $inst_name"
}

proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Loads of a net, driver left out
proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend result $iterm }
  }
  return $result
}

# ------------------------------------------------------------------------------
# Partitions and taps
# ------------------------------------------------------------------------------

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_CELL)} {
    lappend partitions [list [$inst getName] $inst]
  }
}
set partitions [lmap pair [lsort -dictionary -index 0 $partitions] {lindex $pair 1}]
set partition_master [[lindex $partitions 0] getMaster]

# One tap above the middle of each partition
set tap_xs [lmap inst $partitions {
  to_um [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
}]

proc nearest_tap {x} {
  set best 0
  for {set index 1} {$index < [llength $::tap_xs]} {incr index} {
    if {abs($x - [lindex $::tap_xs $index]) < abs($x - [lindex $::tap_xs $best])} {
      set best $index
    }
  }
  return $best
}

# ------------------------------------------------------------------------------
# SRAM clock pins off the nets
# ------------------------------------------------------------------------------

# They go back onto the register leaves once the trees stand. Left on, the
# builder would give them a macro tree of their own, clocked well ahead of
# the registers. Where a port's clock passes its clock gate (SRAM_GATE_CELL),
# the gate's clock pin comes off instead, and the gate alone drives the
# SRAM's pin.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![string match $::env(SRAM_CELL) [[$inst getMaster] getName]]} { continue }
  foreach pin $::env(SRAM_CLOCK_PINS) {
    set iterm [$inst findITerm $pin]
    set net   [$iterm getNet]
    if {$net eq "NULL"} { continue }
    set driver [$net getFirstOutput]
    set gate   ""
    if {$driver ne "NULL" && [string match $::env(SRAM_GATE_CELL) [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
      set sink [$gate findITerm $::env(SRAM_GATE_CLOCK_PIN)]
    } else {
      set sink $iterm
    }
    lappend sram_pins [list $iterm $sink $gate]
    $sink disconnect
  }
}

# ------------------------------------------------------------------------------
# Trunk cells
# ------------------------------------------------------------------------------

set trunk_cells {}
set trunk_nets  {}

# Cell and net take different names, since a netlist reader refuses a
# cell named as a net
proc add_buffer {name x y input} {
  set inst [odb::dbInst_create $::block $::buffer $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend ::trunk_cells $name
  lappend ::trunk_nets  ${name}_net
  return $net
}

# Repeaters from x_from to x_to at height y, none further apart than
# TRUNK_REPEAT; returns the net at the far end
proc run_trunk {prefix input x_from x_to y} {
  set span  [expr {abs($x_to - $x_from)}]
  set steps [expr {max(1, int(ceil($span / $::env(TRUNK_REPEAT))))}]
  set net   $input
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x_from + ($x_to - $x_from) * $step / double($steps)}]
    set net [add_buffer ${prefix}_$step $x $y $net]
  }
  return $net
}

# Net one hop up the trunk from the given one
proc upstream {net} {
  set driver [[$net getFirstOutput] getInst]
  return [[$driver findITerm A] getNet]
}

# Partition clock pins stay off the leaf trees. Each is joined to its tap
# once the trees stand, and then brought into line with the tap's own
# sinks by delay cells of its own, counting the partition's internal
# latency from its abstract.
set partition_pins {}
proc hang {iterm tap} {
  if {[[$iterm getInst] getMaster] eq $::partition_master} {
    lappend ::partition_pins [list $iterm $tap]
  } else {
    $iterm connect $tap
  }
}

set sram_top 0
foreach inst [$block getInsts] {
  if {[string match $::env(SRAM_CELL) [[$inst getMaster] getName]]} {
    set sram_top [expr {max($sram_top, [to_um [[$inst getBBox] yMax]])}]
  }
}
set trunk_y [expr {$sram_top + $::env(TRUNK_CLEARANCE)}]
set row     [to_um [[[lindex [$block getRows] 0] getBBox] dy]]
set count   [llength $partitions]

# ------------------------------------------------------------------------------
# DFI trunk
# ------------------------------------------------------------------------------

# The mux drives a root cell above it, which splits west and east to a cell
# midway between each pair of taps, each feeding two taps. Both halves are
# mirror images, so the four taps see equal trunks.
set mux_net  [output_net $::env(DFI_CLOCK_MUX)]
set mux_x    [to_um [lindex [[$block findInst $::env(DFI_CLOCK_MUX)] getLocation] 0]]
set dfi_load [loads $mux_net]
foreach iterm $dfi_load { $iterm disconnect }

set root [add_buffer dfi_trunk_root $mux_x $trunk_y $mux_net]
set tap_nets(dfi) {}
set half [expr {$count / 2}]
foreach side {west east} first [list 0 $half] {
  set pair_x [expr {([lindex $tap_xs $first] + [lindex $tap_xs [expr {$first + 1}]]) / 2.0}]
  set middle [run_trunk dfi_trunk_$side $root $mux_x $pair_x $trunk_y]
  foreach index [list $first [expr {$first + 1}]] {
    lappend tap_nets(dfi) [run_trunk dfi_tap$index $middle $pair_x [lindex $tap_xs $index] $trunk_y]
  }
}

# The DFI input port registers of each tap hang on a sibling of the tap
# cell, fed from the same net, so that they can be clocked a little ahead
# of the tap's other sinks (see "DFI input registers ahead" below).
set input_nets(dfi) {}
foreach net $tap_nets(dfi) {
  set tap_cell [[$net getFirstOutput] getInst]
  lassign [$tap_cell getLocation] tap_x tap_y
  set name [string map {dfi_tap dfi_input_tap} [$tap_cell getName]]
  lappend input_nets(dfi) [add_buffer $name [to_um $tap_x] [expr {[to_um $tap_y] + $row}] \
    [[$tap_cell findITerm A] getNet]]
}
proc dfi_input_register {iterm} {
  set name [[$iterm getInst] getName]
  foreach pattern $::env(DFI_INPUT_REGISTERS) {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Registers go to the nearest tap, and each partition's clock pin to the
# cell above its own
set dfi_inputs 0
foreach iterm $dfi_load {
  set tap [nearest_tap [pin_x $iterm]]
  if {[dfi_input_register $iterm]} {
    $iterm connect [lindex $input_nets(dfi) $tap]
    incr dfi_inputs
  } else {
    hang $iterm [lindex $tap_nets(dfi) $tap]
  }
}
puts "cts: $dfi_inputs DFI input port registers on the taps' siblings"
set dfi_root_x $mux_x

# ------------------------------------------------------------------------------
# PHY trunks
# ------------------------------------------------------------------------------

# Each runs west from its mux at the notch corner to its partition's tap,
# two rows above the last, so that the repeaters of the four trunks do not
# fight for the same sites.
set tap_nets(phy) {}
set index 0
foreach mux $::env(PHY_CLOCK_MUXES) {
  set net   [output_net $mux]
  set x     [to_um [lindex [[$block findInst $mux] getLocation] 0]]
  set y     [expr {$trunk_y + ($index + 1) * 2 * $row}]
  set load  [loads $net]
  foreach iterm $load { $iterm disconnect }
  set root  [add_buffer phy_trunk${index}_root $x $y $net]
  set tap   [run_trunk phy_trunk$index $root $x [lindex $tap_xs $index] $y]
  foreach iterm $load { hang $iterm $tap }
  lappend tap_nets(phy) $tap
  incr index
}

# ------------------------------------------------------------------------------
# Ring trunk
# ------------------------------------------------------------------------------

# The ring registers stand in groups along the strip, with a partition pin
# at each partition's west edge. The mux above the middle of the leg drives
# a cell at the middle of the taps, which feeds every tap over a hop of its
# own.
set net   [output_net $::env(RING_CLOCK_MUX)]
set x     [to_um [lindex [[$block findInst $::env(RING_CLOCK_MUX)] getLocation] 0]]
set y     [expr {$trunk_y + ($count + 1) * 2 * $row}]
set load  [loads $net]
foreach iterm $load { $iterm disconnect }
set root   [add_buffer ring_trunk_root $x $y $net]
set centre [expr {([lindex $tap_xs 0] + [lindex $tap_xs end]) / 2.0}]
set middle [run_trunk ring_trunk $root $x $centre $y]
set tap_nets(ring) {}
for {set index 0} {$index < $count} {incr index} {
  lappend tap_nets(ring) [run_trunk ring_tap$index $middle $centre [lindex $tap_xs $index] $y]
}
foreach iterm $load {
  hang $iterm [lindex $tap_nets(ring) [nearest_tap [pin_x $iterm]]]
}

# ------------------------------------------------------------------------------
# Scan trunk
# ------------------------------------------------------------------------------

# scan_clk enters at the notch's inner corner, beside the four PHY muxes,
# and runs west to the DFI and ring muxes above the middle of the leg.
set scan_net  [[$block findBTerm $::env(SCAN_CLOCK_PORT)] getNet]
set scan_load [loads $scan_net]
foreach iterm $scan_load { $iterm disconnect }
set port_box  [[lindex [[$block findBTerm $::env(SCAN_CLOCK_PORT)] getBPins] 0] getBBox]
set scan_x    [to_um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set scan_y    [expr {$trunk_y + ($count + 2) * 2 * $row}]
set scan_root [add_buffer scan_trunk_root $scan_x [expr {[to_um [$port_box yMax]] + $row}] $scan_net]
set ring_x    [to_um [lindex [[$block findInst $::env(RING_CLOCK_MUX)] getLocation] 0]]
set scan_dfi  [run_trunk scan_trunk_dfi $scan_root $scan_x $dfi_root_x $scan_y]
if {abs($ring_x - $dfi_root_x) < $::env(TRUNK_REPEAT) / 4.0} {
  set scan_ring $scan_dfi
} else {
  set scan_ring [run_trunk scan_trunk_ring $scan_dfi $dfi_root_x $ring_x $scan_y]
}
foreach iterm $scan_load {
  set name [[$iterm getInst] getName]
  if {[string match $::env(DFI_CLOCK_MUX) $name]} {
    $iterm connect $scan_dfi
  } elseif {[string match $::env(RING_CLOCK_MUX) $name]} {
    $iterm connect $scan_ring
  } else {
    $iterm connect $scan_root
  }
}

# ------------------------------------------------------------------------------
# Legal places for the trunk cells
# ------------------------------------------------------------------------------

detailed_placement
foreach name $trunk_cells {
  [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch [get_cells $trunk_cells]

# ------------------------------------------------------------------------------
# Leaf trees
# ------------------------------------------------------------------------------

# Only the tap nets get trees.
set tree_nets [lmap net [concat $tap_nets(dfi) $input_nets(dfi) $tap_nets(phy) $tap_nets(ring)] {$net getName}]
clock_tree_synthesis \
  -clk_nets  $tree_nets \
  -root_buf  $::env(CTS_ROOT_BUFFER) \
  -buf_list  $::env(CTS_BUFFERS) \
  -max_skew  $::env(CTS_LEAF_SKEW)

# Each clock port feeds its select synchronizer and clock gate through one
# cell. Given to the builder, these nets were padded with 16 cells to meet
# the latency behind the gate, which no check asks for.
set port_cells {}
foreach clock [lsort [array names ::clock_period]] {
  if {$clock eq $::env(SCAN_CLOCK_PORT)} { continue }
  set net [[$block findBTerm $clock] getNet]
  insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [$net getName] \
    -buffer_name ${clock}_root -net_name ${clock}_root_net
  lappend port_cells [[[lindex [[[$block findBTerm $clock] getNet] getITerms] 0] getInst] getName]
}

# ------------------------------------------------------------------------------
# SRAM clock pins onto the register leaves
# ------------------------------------------------------------------------------

# Each pin gets a copy of the nearest leaf cell under its own tap, fed from
# that leaf's input and placed beside the pin, so that the SRAM is clocked
# with the registers that it talks to. Hung on the leaf net itself, five
# SRAM pins and their wire sharpened no edge of the leaf's registers.
proc leaf_nets {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} { continue }
      # An SRAM's clock gate already hung here is no register
      if {[string match $::env(SRAM_GATE_CELL) [[$inst getMaster] getName]]} { continue }
      if {[$inst findITerm CLK] ne "NULL"} {
        incr registers
      } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
    if {$registers} { lappend found $net }
  }
  return $found
}

proc driver_location {net} {
  set box [[[$net getFirstOutput] getInst] getBBox]
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set sram_cells {}
set sram_gate_cells {}
foreach entry $sram_pins {
  lassign $entry iterm sink gate
  set sram  [$iterm getInst]
  set box   [$iterm getBBox]
  set px    [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set py    [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set kind  [expr {[[$iterm getMTerm] getName] eq "wclk" ? "dfi" : "phy"}]
  # A write clock joins the leaves of the DFI input registers, which launch
  # its write data, so that the two stay in step when those registers are
  # clocked ahead of the rest of their tap.
  set roots [expr {$kind eq "dfi" ? $input_nets(dfi) : $tap_nets($kind)}]
  set best  ""
  set best_distance 1e9
  foreach net [leaf_nets [lindex $roots [nearest_tap $px]]] {
    lassign [driver_location $net] dx dy
    set distance [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no register leaf for [$sram getName]/[[$iterm getMTerm] getName]" }

  set leaf  [[$best getFirstOutput] getInst]
  if {$gate ne ""} {
    # The gate stands where the leaf's copy would, fed SRAM_GATE_LEVELS_UP
    # tree levels above the leaf's input (none, where the gate's clock to
    # output is close to the leaf cell's), so that the SRAM's clock arrives
    # about as it would from the copy and its pins keep their hold window.
    $gate setLocation [um [expr {$px - 1.5}]] [um $py]
    $gate setPlacementStatus PLACED
    set feed [[$leaf findITerm A] getNet]
    for {set level 0} {$level < $::env(SRAM_GATE_LEVELS_UP)} {incr level} {
      set driver [[$feed getFirstOutput] getInst]
      if {[lsearch -exact $trunk_cells [$driver getName]] >= 0 || [$driver findITerm A] eq "NULL"} { break }
      set feed [[$driver findITerm A] getNet]
    }
    $sink connect $feed
    [[$gate findITerm $::env(SRAM_GATE_OUTPUT_PIN)] getNet] setSigType CLOCK
    lappend sram_gate_cells [$gate getName]
    continue
  }
  set name  sram_clock_[llength $sram_cells]
  set inst  [odb::dbInst_create $block [$leaf getMaster] $name]
  $inst setLocation [um [expr {$px - 1.5}]] [um $py]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [[$leaf findITerm A] getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $iterm connect $net
  lappend sram_cells $name
}
detailed_placement
if {[llength $sram_cells]} { set_dont_touch [get_cells $sram_cells] }
puts "cts: [expr {[llength $sram_cells] + [llength $sram_gate_cells]}] SRAM clock pins on register leaves, [llength $sram_gate_cells] of them through their clock gates"

# ------------------------------------------------------------------------------
# Partition clock pins onto their taps
# ------------------------------------------------------------------------------

foreach entry $partition_pins {
  lassign $entry iterm tap
  $iterm connect $tap
}

# ------------------------------------------------------------------------------
# PHY partitions against their registers
# ------------------------------------------------------------------------------

# Hold at the PHY ports of a partition at FF depends on where its clock
# lands between its inputs, which want it early, and its outputs, which want
# it late. The builder balances at SS, so where the outputs miss, delay
# cells ahead of the partition's clock pin move it later, one at a time, and
# hold repair pads the inputs in the band. The port budgets follow the tree
# only once the constraints are read again, on the estimated wires.
set ::clock_tree_built 1
estimate_parasitics -placement
read_mode_constraints

proc phy_window {channel scene} {
  set inputs  [lindex [find_timing_paths -path_delay min -scenes $scene \
                 -from [get_ports phy${channel}_rddata*]] 0]
  set outputs [lindex [find_timing_paths -path_delay min -scenes $scene \
                 -to [get_ports -filter "direction == output" phy${channel}_*]] 0]
  return [list [expr {[$inputs slack] * 1e12}] [expr {[$outputs slack] * 1e12}]]
}

proc driver_cell {pin} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  return [get_full_name [get_cells -of_objects $driver]]
}

set skew_cells {}
set phy_scene "[lindex $::env(MODES) 0]_ff"
for {set channel 0} {$channel < $count} {incr channel} {
  set partition [lindex $partitions $channel]
  set clock_pin [get_pins [$partition getName]/phy_clk]
  lassign [phy_window $channel $phy_scene] before_in before_out
  set added 0
  while {$added < 6} {
    lassign [phy_window $channel $phy_scene] in out
    if {$in - $out <= $::env(PHY_WINDOW_STEP)} { break }
    set name phy_skew_[llength $skew_cells]
    insert_buffer -buffer_cell $::env(SCAN_BALANCE_BUFFER) -load_pins $clock_pin \
      -buffer_name $name -net_name ${name}_net
    lappend skew_cells [driver_cell $clock_pin]
    estimate_parasitics -placement
    incr added
  }
  lassign [phy_window $channel $phy_scene] in out
  puts [format "phy window: %-14s %d cells, hold in %6.1f out %6.1f -> in %6.1f out %6.1f ps at %s" \
    [$partition getName] $added $before_in $before_out $in $out $phy_scene]
}

# ------------------------------------------------------------------------------
# Trees in step
# ------------------------------------------------------------------------------

# Sinks are weighed by their window of arrivals at SS in the scan mode,
# where one clock reaches every tree: a register or SRAM clock pin by its
# own arrival, a partition pin by its arrival plus the partition's
# internal latency, from the least to the greatest. Groups are brought into
# line by the middles of their windows, one delay cell at a time as long
# as each brings them nearer, first each partition pin against its tap's
# other sinks, then the taps of a trunk, then, on the scan path alone, the
# trees.

foreach {corner file} [list ss $::env(PARTITION_LATENCY)] {
  set latency_file [open $file]
  foreach line [lrange [split [read $latency_file] \n] 1 end] {
    if {[llength $line] == 5} {
      lassign $line port sinks mean low high
      set internal($corner,$port) [list $low $high]
    }
  }
  close $latency_file
}

proc late_arrival {pin {corner ss}} {
  with_output_to_variable text {report_arrival -scene scan_$corner -digits 6 $pin}
  set head "($::env(SCAN_CLOCK_PORT) ^) r "
  set at [string first $head $text]
  if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
    return $late
  }
  return ""
}

# Sinks under a net, through buffers: {pin internal_low internal_high}
proc tree_sinks {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [loads $net] {
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {$master eq $::partition_master} {
        set pin_name [[$iterm getMTerm] getName]
        if {![info exists ::internal(ss,$pin_name)]} { error "no internal latency for $pin_name" }
        lappend found [list $pin $pin_name]
      } elseif {[string match $::env(SRAM_GATE_CELL) [$master getName]]} {
        # An SRAM's clock gate passes the clock on: its SRAM pin is the sink
        lappend queue [[$inst findITerm $::env(SRAM_GATE_OUTPUT_PIN)] getNet]
      } elseif {[$master isBlock] || [$inst findITerm CLK] ne "NULL"} {
        lappend found [list $pin ""]
      } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Middle of the window of arrivals
proc middle {sinks {corner ss}} {
  set low ""
  set high ""
  foreach sink $sinks {
    lassign $sink pin port
    lassign [expr {$port eq "" ? {0.0 0.0} : $::internal($corner,$port)}] internal_low internal_high
    set time [late_arrival $pin $corner]
    if {$time eq ""} {
      # A partition pin whose clock the timer does not carry into its
      # model is read at its driver.
      set time [late_arrival [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] $corner]
    }
    if {$time eq ""} { continue }
    set early [expr {$time + $internal_low}]
    set late  [expr {$time + $internal_high}]
    if {$low eq "" || $early < $low} { set low $early }
    if {$high eq "" || $late > $high} { set high $late }
  }
  if {$low eq ""} { return "" }
  return [expr {($low + $high) / 2.0}]
}

set balance_cells {}
proc delay_cell {pins prefix} {
  set name ${prefix}_[llength $::balance_cells]
  insert_buffer -buffer_cell $::env(SCAN_BALANCE_BUFFER) -load_pins $pins \
    -buffer_name $name -net_name ${name}_net
  lappend ::balance_cells [driver_cell [lindex $pins 0]]
  estimate_parasitics -placement
}

# Delay cells ahead of the pins while the measure lies under the target;
# a cell that leaves the measure further from the target than before is
# taken out again.
proc pad {pins prefix measure target cap} {
  set now   [{*}$measure]
  set added 0
  while {$now < $target && $added < $cap} {
    delay_cell $pins $prefix
    set next [{*}$measure]
    if {abs($target - $next) >= abs($target - $now)} {
      remove_buffers [list [lindex $::balance_cells end]]
      set ::balance_cells [lrange $::balance_cells 0 end-1]
      estimate_parasitics -placement
      break
    }
    set now $next
    incr added
  }
  return $added
}

# Loads of a net other than the given pins
proc other_loads {net pins} {
  set names [lmap pin $pins {get_full_name $pin}]
  set result {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    if {[get_full_name $pin] ni $names} { lappend result $pin }
  }
  return $result
}

proc other_sinks {net pin} {
  set name [get_full_name $pin]
  return [lmap sink [tree_sinks $net] {
    if {[get_full_name [lindex $sink 0]] eq $name} { continue }
    set sink
  }]
}

# Each partition pin against the other sinks of its tap. A pin that lands
# late holds the rest back instead, and on the PHY trees, whose partition
# pins sit where the port windows put them, only the rest move.
foreach entry $partition_pins {
  lassign $entry iterm tap
  set pin     [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set kind    [[$iterm getMTerm] getName]
  set added   0
  set own     [middle [list [list $pin $kind]]]
  set rest    [middle [other_sinks $tap $pin]]
  if {$own eq ""} { error "no scan arrival at [get_full_name $pin]" }
  if {$rest ne "" && $own < $rest && $kind ne "phy_clk"} {
    set added [pad [list $pin] pin_balance [list middle [list [list $pin $kind]]] $rest 12]
  } elseif {$rest ne "" && $own > $rest} {
    set added [pad [other_loads $tap [list $pin]] rest_balance \
                 [list middle [other_sinks $tap $pin]] $own 12]
  }
  set rest [middle [other_sinks $tap $pin]]
  puts [format "balance: %-32s %2d cells, partition %6.1f ps against the tap's %s ps" \
    [get_full_name $pin] $added [middle [list [list $pin $kind]]] \
    [expr {$rest eq "" ? "no other sink" : [format %.1f $rest]}]]
}

# The taps of the DFI and ring trunks
foreach kind {dfi ring} {
  set middles [lmap net $tap_nets($kind) {middle [tree_sinks $net]}]
  set latest  [tcl::mathfunc::max {*}$middles]
  foreach net $tap_nets($kind) before $middles {
    set added [pad [other_loads $net {}] tap_balance [list middle [tree_sinks $net]] $latest 12]
    puts [format "balance: tap %-24s %2d cells, %6.1f -> %6.1f ps, target %6.1f ps" \
      [$net getName] $added $before [middle [tree_sinks $net]] $latest]
  }
}

# DFI input registers ahead: each tap's input registers land
# DFI_INPUT_ADVANCE ps before the middle of the tap's other sinks. Their
# hold from the DFI ports is counted from the register nearest the mean
# arrival, with the derates on both whole clock paths, and padded with hold
# cells; the port budgets' setup leaves far more than this (specification
# section 15.6), and the registers stay within 30 ps of the mean.
foreach net $tap_nets(dfi) input $input_nets(dfi) {
  set target [expr {[middle [tree_sinks $net]] - $::env(DFI_INPUT_ADVANCE)}]
  set before [middle [tree_sinks $input]]
  set added  [pad [other_loads $input {}] input_advance [list middle [tree_sinks $input]] $target 12]
  puts [format "balance: inputs %-21s %2d cells, %6.1f -> %6.1f ps, target %6.1f ps" \
    [$input getName] $added $before [middle [tree_sinks $input]] $target]
}

# The trees, on the scan path into each test mux
set groups [list $::env(DFI_CLOCK_MUX) [output_net $::env(DFI_CLOCK_MUX)]]
foreach mux $::env(PHY_CLOCK_MUXES) {
  lappend groups $mux [output_net $mux]
}
lappend groups $::env(RING_CLOCK_MUX) [output_net $::env(RING_CLOCK_MUX)]
set target [tcl::mathfunc::max {*}[lmap {mux net} $groups {middle [tree_sinks $net]}]]
foreach {mux net} $groups {
  set before [middle [tree_sinks $net]]
  set added  [pad [list [get_pins $mux/B1]] scan_balance [list middle [tree_sinks $net]] $target 16]
  puts [format "balance: %-28s %2d cells, %6.1f -> %6.1f ps, target %6.1f ps" \
    $mux $added $before [middle [tree_sinks $net]] $target]
}
# The SRAM clock gates join them only now, since balancing delays every
# load of a tap, the gates among them. The gates' cell is never resized.
set_dont_touch [get_cells [concat $balance_cells $skew_cells $port_cells $sram_gate_cells]]

# ------------------------------------------------------------------------------
# Trunk wiring rules
# ------------------------------------------------------------------------------

create_ndr -name $::env(TRUNK_NDR) \
  -width   [list $::env(TRUNK_NDR_LAYERS) *2] \
  -spacing [list $::env(TRUNK_NDR_LAYERS) *2]
set trunk_nets [concat [list [$mux_net getName] [$scan_net getName]] $trunk_nets]
foreach mux [concat $::env(PHY_CLOCK_MUXES) $::env(RING_CLOCK_MUX)] {
  lappend trunk_nets [[output_net $mux] getName]
}
foreach name $trunk_nets {
  assign_ndr -ndr $::env(TRUNK_NDR) -net $name
}
source $::env(TOP_TRUNK_ROUTING_TCL)

detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
foreach scene [sta::scenes] {
  report_clock_skew -scenes [$scene name]
}
report_clock_latency

set report [open $::env(REPORTS_DIR)/4_1_cts_trunks.txt w]
foreach name $trunk_cells {
  lassign [[$block findInst $name] getLocation] x y
  puts $report [format "%-24s %8.2f %8.2f" $name [to_um $x] [to_um $y]]
}
close $report

write_db $::env(RESULTS_DIR)/4_1_cts.odb
