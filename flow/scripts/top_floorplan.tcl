# ==============================================================================
# top_floorplan.tcl : dfi_gearbox outline, macros, pins and power grid
# ==============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
source $::env(SCRIPTS_DIR)/read_libraries.tcl
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { return [expr {round($value * $::dbu)}] }
proc to_um {value} { return [expr {double($value) / $::dbu}] }
proc snap_up {value step} { return [expr {ceil($value / $step - 1e-9) * $step}] }
proc port_names {patterns} { return [lsort -dictionary [lmap port [get_ports $patterns] {get_name $port}]] }

# ------------------------------------------------------------------------------
# Objects by master
# ------------------------------------------------------------------------------

set partitions {}
set srams      {}
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $::env(PARTITION_CELL)} {
    lappend partitions $inst
  } elseif {[string match $::env(SRAM_CELL) [$master getName]]} {
    lappend srams $inst
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
}
set partitions [lmap pair [lsort -dictionary -index 0 [lmap inst $partitions {list [$inst getName] $inst}]] {lindex $pair 1}]

set partition_master [[lindex $partitions 0] getMaster]
set partition_width  [to_um [$partition_master getWidth]]
set partition_height [to_um [$partition_master getHeight]]
set sram_master      [[lindex $srams 0] getMaster]
set sram_area        [expr {[llength $srams] * [to_um [$sram_master getWidth]] * [to_um [$sram_master getHeight]]}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site_width [to_um [$found getWidth]]
    set row_height [to_um [$found getHeight]]
  }
}

# Partitions step on a pitch common to the M3, M5 and M7 tracks, so that their
# pins land on the top's own tracks.
set partition_step [snap_up [expr {$partition_width + $::env(CHANNEL_MIN)}] $::env(PARTITION_GRID)]
set channel        [expr {$partition_step - $partition_width}]
set count          [llength $partitions]
set leg_width      [expr {$count * $partition_width + ($count - 1) * $channel}]
set die_width      [snap_up [expr {$leg_width + $::env(NOTCH_WIDTH)}] $site_width]
set notch_width    [expr {$die_width - $leg_width}]

# The PHY band: rows of the top's own under the partitions, with one empty
# row between the band and the partitions' south edge.
set band_height    [expr {$::env(PHY_BAND_ROWS) * $row_height}]
set partition_y    [expr {($::env(PHY_BAND_ROWS) + $::env(PHY_BAND_GAP_ROWS)) * $row_height}]
set partition_top  [expr {$partition_y + $partition_height}]
set notch_height   [snap_up $partition_top $row_height]

set own_area       [expr {($cell_area + $sram_area) / ($::env(TOP_UTILIZATION) / 100.0)}]
set footprints     [expr {$count * $partition_width * $partition_height}]
set die_height     [expr {($own_area + $footprints + $notch_width * $notch_height) / $die_width}]
set die_height     [snap_up [expr {max($die_height, $partition_top + $::env(STRIP_MIN))}] $row_height]
set strip_height   [expr {$die_height - $partition_top}]
set l_area         [expr {$die_width * $die_height - $notch_width * $notch_height}]

set outline [list \
  0           0 \
  $leg_width  0 \
  $leg_width  $notch_height \
  $die_width  $notch_height \
  $die_width  $die_height \
  0           $die_height]

initialize_floorplan -die_area $outline -core_area $outline -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# ------------------------------------------------------------------------------
# Partitions along the south edge
# ------------------------------------------------------------------------------

set index 0
foreach inst $partitions {
  place_macro -macro_name [$inst getName] -location [list [expr {$index * $partition_step}] $partition_y] \
    -orientation R0 -exact
  $inst setPlacementStatus FIRM
  incr index
}

# The M6 pairs keep to the partitions' own M6 supply pins, which stand a
# band higher than the partition's own offset.
set ground_y {}
foreach mterm [$partition_master getMTerms] {
  if {[$mterm getSigType] ne "GROUND"} { continue }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} { lappend ground_y [to_um [$box yMin]] }
    }
  }
}
set ::env(PDN_M6_OFFSET) [format %.3f [expr {fmod($partition_y + [lindex [lsort -real $ground_y] 0], $::env(PDN_M6_PITCH))}]]

# Cell rows stand in the PHY band and in the strip, a row clear of the
# partitions.
set strip_floor [expr {$partition_top + $::env(PARTITION_ROW_HALO)}]
foreach row [$block getRows] {
  set row_y [to_um [[$row getBBox] yMin]]
  if {$row_y >= $band_height - 1e-6 && $row_y < $strip_floor} {
    odb::dbRow_destroy $row
  }
}

# The band's rows end ROW_NOTCH_SETBACK short of the notch. Ending on it,
# the M2 rail at the die's south edge broke the end-of-line keep-out
# against the notch, which the router counts as an obstruction (one marker
# in runs 35, 38 and 41).
set setback_sites [expr {int(ceil($::env(ROW_NOTCH_SETBACK) / [to_um [[[lindex [$block getRows] 0] getSite] getWidth]]))}]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[to_um [$row_box yMin]] >= $notch_height - 1e-6} { continue }
  if {[to_um [$row_box xMax]] < $leg_width - 0.5} { continue }
  set row_site   [$row getSite]
  set row_sites  [expr {[$row getSiteCount] - $setback_sites}]
  set row_name   [$row getName]
  set row_orient [$row getOrient]
  set row_x      [$row_box xMin]
  set row_y      [$row_box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $row_name $row_site $row_x $row_y $row_orient HORIZONTAL $row_sites [$row_site getWidth]
}

# ------------------------------------------------------------------------------
# Write-FIFO SRAMs over their lanes
# ------------------------------------------------------------------------------

proc track_offset {layer_name direction} {
  set layer [$::tech findLayer $layer_name]
  set grid  [$::block findTrackGrid $layer]
  if {$direction eq "x"} {
    set origin [lindex [$grid getGridPatternX 0] 0]
    set step   [lindex [$grid getGridPatternX 0] 2]
  } else {
    set origin [lindex [$grid getGridPatternY 0] 0]
    set step   [lindex [$grid getGridPatternY 0] 2]
  }
  return [list [to_um $origin] [to_um $step]]
}

# Target of each SRAM: the mean x of the partition pins that its read data feeds.
set targets {}
foreach sram $srams {
  set fed_block ""
  set xs {}
  foreach iterm [$sram getITerms] {
    if {![string match rdata_out* [[$iterm getMTerm] getName]]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    foreach sink [$net getITerms] {
      if {[lsearch -exact $partitions [$sink getInst]] >= 0} {
        set fed_block [$sink getInst]
        lappend xs [to_um [expr {([[$sink getBBox] xMin] + [[$sink getBBox] xMax]) / 2}]]
      }
    }
  }
  set x_mean [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  lappend targets [list $sram $fed_block $x_mean]
}

# Place one SRAM at the origin to read where its read-data pins land.
set orient $::env(SRAM_ORIENT)
set probe  [lindex $srams 0]
$probe setOrient $orient
$probe setLocation 0 0
set pin_xs {}
foreach iterm [$probe getITerms] {
  if {[string match rdata_out* [[$iterm getMTerm] getName]]} {
    set box [$iterm getBBox]
    lappend pin_xs [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_x0 [lindex $pin_xs end]
    set pin_y0 [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set read_centre [expr {[tcl::mathop::+ {*}$pin_xs] / [llength $pin_xs]}]
set sram_width  [to_um [[$probe getBBox] dx]]
set sram_height [to_um [[$probe getBBox] dy]]
lassign [track_offset M5 x] m5_origin m5_step
lassign [track_offset M4 y] m4_origin m4_step

# Turned R90, the SRAMs stand in two rows whose pin edges stay clear of the M6
# straps, since stacked vias onto the SRAM rails would crowd the pins. Upright,
# they stand in one row as tall as the strip allows.
proc clear_row {y} {
  while 1 {
    set phase [expr {fmod($y - $::env(PDN_M6_OFFSET), $::env(PDN_M6_PITCH))}]
    if {$phase > $::env(PDN_M6_SPAN) + $::env(SRAM_CLEARANCE) &&
        $phase < $::env(PDN_M6_PITCH) - $::env(SRAM_CLEARANCE)} {
      return $y
    }
    set y [expr {$y + $::env(SRAM_Y_GRID)}]
  }
}
set lower_y [snap_up [expr {$partition_top + $::env(SRAM_GAP_SOUTH)}] $::env(SRAM_Y_GRID)]
if {$orient in {R90 R270 MXR90 MYR90}} {
  set lower_y [clear_row $lower_y]
  set upper_y [clear_row [snap_up [expr {$lower_y + $sram_height + $::env(SRAM_GAP_ROWS)}] $::env(SRAM_Y_GRID)]]
  set rows    2
} else {
  set upper_y $lower_y
  set rows    1
}

# Pushes {inst x} entries apart from the west end, then back from the east end
proc legal_row {entries spacing width west east} {
  set entries [lsort -real -index 1 $entries]
  set placed {}
  set edge $west
  foreach entry $entries {
    set x [expr {max([lindex $entry 1], $edge)}]
    lappend placed [list [lindex $entry 0] $x]
    set edge [expr {$x + $width + $spacing}]
  }
  set result {}
  set edge $east
  foreach entry [lreverse $placed] {
    set x [expr {min([lindex $entry 1], $edge - $width)}]
    set result [linsert $result 0 [list [lindex $entry 0] $x]]
    set edge [expr {$x - $spacing}]
  }
  return $result
}

foreach inst $partitions {
  set group {}
  foreach target $targets {
    lassign $target sram fed x_mean
    if {$fed eq $inst} { lappend group [list $sram [expr {$x_mean - $read_centre}]] }
  }
  set group [lsort -real -index 1 $group]

  # With two rows, the SRAMs take turns west to east, three below, two above.
  set lower {}
  set upper {}
  set k 0
  foreach entry $group {
    if {$k % $rows == 0} { lappend lower $entry } else { lappend upper $entry }
    incr k
  }

  # Each group stays within its partition's width.
  set west [to_um [[$inst getBBox] xMin]]
  set east [to_um [[$inst getBBox] xMax]]
  foreach {row y} [list $lower $lower_y $upper $upper_y] {
    foreach entry [legal_row $row $::env(SRAM_SPACING) $sram_width $west $east] {
      lassign $entry sram x
      # Pins on the M5 tracks in x and the M4 tracks in y
      set pin_abs [expr {$x + $pin_x0}]
      set x [expr {$x + round(($pin_abs - $m5_origin) / $m5_step) * $m5_step + $m5_origin - $pin_abs}]
      set pin_abs [expr {$y + $pin_y0}]
      set y [expr {$y + round(($pin_abs - $m4_origin) / $m4_step) * $m4_step + $m4_origin - $pin_abs}]
      $sram setOrient $orient
      $sram setLocation [um $x] [um $y]
      $sram setPlacementStatus FIRM
    }
  }
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell \
  -distance       $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master  $::env(TAP_CELL) \
  -halo_width_x   $::env(SRAM_HALO) \
  -halo_width_y   $::env(SRAM_HALO) \
  -row_min_width  $::env(ROW_MIN_WIDTH)

# Rows in the channels between the partitions, from the PHY band up to the
# partitions' north edge, and over the notch from there up to the strip, so
# that rows stand at every height of the core: check_placement of the
# sign-off's OpenROAD indexes rows by height and stopped with a range error
# (index 400 of 173) where none stood between band and strip. They are made
# after the taps, which would cut them away at the macro halo, and a hard
# placement blockage keeps cells out of them.
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} { set site $found }
}
set row_heights {}
foreach row [$block getRows] {
  dict set row_heights [[$row getBBox] yMin] 1
}
set spans {}
for {set index 1} {$index < $count} {incr index} {
  set west_edge [to_um [[[lindex $partitions [expr {$index - 1}]] getBBox] xMax]]
  set east_edge [to_um [[[lindex $partitions $index] getBBox] xMin]]
  lappend spans [list $west_edge $east_edge $band_height $partition_top]
}
# Over the notch, clear of the macro halo of the SRAMs at the leg's east end
lappend spans [list [expr {$leg_width + $::env(SRAM_HALO)}] $die_width $partition_top $strip_floor]
set channel_rows 0
foreach span $spans {
  lassign $span west_edge east_edge y_low y_high
  set x0 [snap_up [expr {$west_edge + $::env(CHANNEL_ROW_HALO)}] $site_width]
  set sites [expr {int(floor(($east_edge - $::env(CHANNEL_ROW_HALO) - $x0) / $site_width + 1e-9))}]
  if {$sites < 1} { error "floorplan: no room for a row at x = $west_edge" }
  set made 0
  for {set y $y_low} {$y < $y_high - 1e-6} {set y [expr {$y + $row_height}]} {
    if {[dict exists $row_heights [um $y]]} { continue }
    set orient [expr {round($y / $row_height) % 2 ? "MX" : "R0"}]
    odb::dbRow_create $block FILL_ROW_[incr channel_rows] $site [um $x0] [um $y] \
      $orient HORIZONTAL $sites [um $site_width]
    incr made
  }
  if {$made} {
    odb::dbBlockage_create $block [um $x0] [um $y_low] \
      [um [expr {$x0 + $sites * $site_width}]] [um $y_high]
  }
}
puts "floorplan: $channel_rows rows in the channels and over the notch, under placement blockages"

# ------------------------------------------------------------------------------
# Core M5 straps
# ------------------------------------------------------------------------------

# The band's rails meet the grid only in the channels, since M5 straps under
# a partition would cross its PHY pins. The pitch is therefore the partition
# step over a whole number of pairs, on the M5 tracks, at or below
# PDN_M5_PITCH, and the first pair stands in the middle of the first channel.
set step_tracks [expr {round($partition_step / $m5_step)}]
set pairs       [expr {int(ceil($partition_step / $::env(PDN_M5_PITCH) - 1e-9))}]
while {$step_tracks % $pairs} { incr pairs }
set m5_pitch    [expr {$step_tracks / $pairs * $m5_step}]
set pair_span   [expr {2 * $::env(PDN_M5_WIDTH) + $::env(PDN_M5_SPACING)}]
set pair_west   [expr {$partition_width + ($channel - $pair_span) / 2.0 + $::env(PDN_M5_WIDTH) / 2.0}]
set pair_west   [expr {$m5_origin + round(($pair_west - $m5_origin) / $m5_step) * $m5_step}]
set ::env(PDN_M5_PITCH)  [format %.3f $m5_pitch]
set ::env(PDN_M5_OFFSET) [format %.3f [expr {fmod($pair_west, $m5_pitch)}]]

# x moved east by tracks until a pin of the given width keeps clear of every
# M5 pair
proc clear_of_straps {x width} {
  set span [expr {2 * $::env(PDN_M5_WIDTH) + $::env(PDN_M5_SPACING)}]
  set gap  $::env(PIN_STRAP_CLEARANCE)
  while 1 {
    set phase [expr {fmod($x - $::env(PDN_M5_OFFSET) + $::env(PDN_M5_WIDTH) / 2.0, $::env(PDN_M5_PITCH))}]
    if {$phase < 0} { set phase [expr {$phase + $::env(PDN_M5_PITCH)}] }
    set west [expr {$phase - $width / 2.0}]
    set east [expr {$phase + $width / 2.0}]
    if {$west > $span + $gap && $east < $::env(PDN_M5_PITCH) - $gap} { return $x }
    set x [expr {$x + $::m5_step}]
  }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Each PHY port stands on the die's south edge right under the partition pin
# that it serves, on that pin's layer, so that its buffer in the band reaches
# both on one track.
set phy_pin_height 0.192
foreach inst $partitions {
  set partition_south [[$inst getBBox] yMin]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
    set box [$iterm getBBox]
    if {[$box yMin] != $partition_south} { continue }
    foreach bterm [$net getBTerms] {
      set mpin  [lindex [[$iterm getMTerm] getMPins] 0]
      set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
      place_pin -pin_name [$bterm getName] -layer [$layer getName] \
        -location [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [expr {$phy_pin_height / 2}]] \
        -pin_size [list [to_um [$box dx]] $phy_pin_height]
    }
  }
}

# Clock and test ports along the notch's top edge, from the inner corner
# eastward: scan_clk first, then each subchannel's PHY clock pair under its
# clock mux, then the PHY resets and the test controls.
# These pins are NOTCH_PIN_WIDTH wide: at the M5 minimum width their ends
# broke the end-of-line rule against the notch below them.
set pin_pitch [expr {$m5_step * $::env(NOTCH_PIN_TRACKS)}]
set pin_width $::env(NOTCH_PIN_WIDTH)
set notch_x   [expr {[snap_up [expr {$leg_width + $::env(NOTCH_PIN_SETBACK) - $m5_origin}] $m5_step] + $m5_origin}]
set notch_ports [list $::env(SCAN_CLOCK_PORT)]
for {set index 0} {$index < $count} {incr index} {
  lappend notch_ports phy_clk_h$index phy_clk_l$index
}
for {set index 0} {$index < $count} {incr index} {
  lappend notch_ports rst_phy_n$index
}
lappend notch_ports test_mode $::env(SCAN_ENABLE)
set x $notch_x
foreach port $notch_ports {
  set x [clear_of_straps $x $pin_width]
  if {$x + $pin_width / 2.0 > $die_width - 0.5} {
    error "notch edge holds no more ports ($port)"
  }
  place_pin -pin_name $port -layer M5 -location [list $x [expr {$notch_height + $::env(NOTCH_PIN_EDGE_GAP) + 0.096}]] \
    -pin_size [list $pin_width 0.192]
  set x [expr {$x + $pin_pitch}]
}

# Each partition's scan ports above its own scan pins, where its chains
# start and end
set scan_regions {}
foreach inst $partitions {
  set xs {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match "$::env(SCAN_IN)*" $pin] && ![string match "$::env(SCAN_OUT)*" $pin]} { continue }
    set box [$iterm getBBox]
    lappend xs [to_um [$box xMin]] [to_um [$box xMax]]

    # The chain's output port joins the partition only at the end of this
    # step, so it is found by the number of its input port.
    if {![string match "$::env(SCAN_IN)*" $pin]} { continue }
    foreach bterm [[$iterm getNet] getBTerms] {
      regexp {\[([0-9]+)\]$} [$bterm getName] -> chain
      dict lappend scan_regions [$inst getName] [$bterm getName] [format "%s\[%d\]" $::env(SCAN_OUT) $chain]
    }
  }
  if {![llength $xs]} { error "no scan pins on [$inst getName]" }
  set west [expr {[tcl::mathfunc::min {*}$xs] - $::env(SCAN_PIN_REACH)}]
  set east [expr {[tcl::mathfunc::max {*}$xs] + $::env(SCAN_PIN_REACH)}]
  set_io_pin_constraint -pin_names [dict get $scan_regions [$inst getName]] \
    -region top:[format %.3f $west]-[format %.3f $east]
}

# The top's own chain ports at the short leg's east edge, by the notch
set pin_pitch [expr {$m4_step * $::env(NOTCH_PIN_TRACKS)}]
set y [expr {[snap_up [expr {$notch_height + $::env(NOTCH_PIN_SETBACK) - $m4_origin}] $m4_step] + $m4_origin}]
set partition_scan_ports [concat {*}[dict values $scan_regions]]
foreach port [port_names [list $::env(SCAN_IN)* $::env(SCAN_OUT)*]] {
  if {$port in $partition_scan_ports} { continue }
  place_pin -pin_name $port -layer M4 -location [list [expr {$die_width - 0.096}] $y] -pin_size {0.192 0.024}
  set y [expr {$y + $pin_pitch}]
}

# North edge: each subchannel's DFI ports above its partition, ring ports at
# the west end, the DFI and ring clocks and the DFI reset above the middle
# channel, so that the DFI and ring test muxes stand where the scan trunk
# from the notch corner reaches both.
set ring_ports [lsearch -all -inline -not [port_names {ring_* rst_ring_n}] ring_clk]
set ring_end   $::env(RING_PIN_SPAN)
set_io_pin_constraint -pin_names $ring_ports -region top:0-$ring_end

set index 0
foreach inst $partitions {
  set west [to_um [[$inst getBBox] xMin]]
  set east [to_um [[$inst getBBox] xMax]]
  if {$index == 0} { set west [expr {$ring_end + 0.5}] }
  set_io_pin_constraint -pin_names [port_names dfi${index}_*] \
    -region top:[format %.3f $west]-[format %.3f $east]
  incr index
}

set middle [expr {[tcl::mathop::+ {*}[lmap inst $partitions {to_um [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]}]] / $count}]
set_io_pin_constraint -pin_names {dfi_clk_h dfi_clk_l ring_clk rst_dfi_n} \
  -region top:[format %.3f [expr {$middle - 1.5}]]-[format %.3f [expr {$middle + 1.5}]]

# The core's M5 straps run up to the north edge, so the M5 ports keep clear
# of each VDD and VSS pair; ports placed on them were shorts at routing.
set strap_span [expr {2 * $::env(PDN_M5_WIDTH) + $::env(PDN_M5_SPACING)}]
set strap_gaps {}
for {set x $::env(PDN_M5_OFFSET)} {$x < $die_width} {set x [expr {$x + $::env(PDN_M5_PITCH)}]} {
  set west [expr {max(0.0, $x - $::env(PIN_STRAP_CLEARANCE))}]
  set east [expr {min($die_width, $x + $strap_span + $::env(PIN_STRAP_CLEARANCE))}]
  lappend strap_gaps -exclude top:[format %.3f $west]-[format %.3f $east]
}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -exclude left:* -exclude right:* -exclude bottom:* {*}$strap_gaps

# ------------------------------------------------------------------------------
# Clock muxes beside their clock ports
# ------------------------------------------------------------------------------

# Each mux's cells are held in a small region at the mean place of the clock
# ports that reach it, below them on the north edge and above them elsewhere.
set mux_ports {}
foreach port [port_names $::env(CLOCK_MUX_PORTS)] {
  set bterm [$block findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set prefix [lindex [split [[$iterm getInst] getName] .] 0]
    if {[string match $::env(CLOCK_MUX_CELLS) $prefix]} {
      dict set mux_ports $prefix $port 1
    }
  }
}

# Nearest place for a box, sideways from x, that keeps clear of the SRAMs
proc free_box {x y width height} {
  set halo $::env(SRAM_HALO)
  for {set step 0} {$step < 400} {incr step} {
    set candidate [expr {$x + ($step % 2 ? 1 : -1) * ($step + 1) / 2 * 0.5}]
    set clear 1
    foreach sram $::srams {
      set box [$sram getBBox]
      if {$candidate < [to_um [$box xMax]] + $halo && $candidate + $width > [to_um [$box xMin]] - $halo &&
          $y < [to_um [$box yMax]] + $halo && $y + $height > [to_um [$box yMin]] - $halo} {
        set clear 0
        break
      }
    }
    if {$clear && $candidate >= 0 && $candidate + $width <= $::die_width} { return $candidate }
  }
  error "no room for a clock mux near x = $x"
}

lassign $::env(CLOCK_MUX_BOX) box_width box_height
set mux_boxes {}
dict for {prefix ports} $mux_ports {
  set xs {}
  set ys {}
  foreach port [dict keys $ports] {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    lappend xs [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend ys [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - $box_width / 2}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set x [expr {min(max($x, 0.0), $die_width - $box_width)}]
  set away [expr {$y > $die_height - $box_height ? -1 : 1}]
  if {$away < 0} {
    set y [expr {$y - $box_height - $::env(CLOCK_MUX_SETBACK)}]
  } else {
    set y [expr {$y + $::env(CLOCK_MUX_SETBACK)}]
  }
  set x [free_box $x $y $box_width $box_height]

  # Muxes whose ports stand together are stacked away from the edge
  set moved 1
  while {$moved} {
    set moved 0
    foreach placed $mux_boxes {
      lassign $placed px py
      if {abs($px - $x) < $box_width && abs($py - $y) < $box_height} {
        set y [expr {$y + $away * ($box_height + $::env(CLOCK_MUX_SETBACK))}]
        set moved 1
      }
    }
  }
  lappend mux_boxes [list $x $y]

  set region [odb::dbRegion_create $block $prefix]
  odb::dbBox_create $region [um $x] [um $y] [um [expr {$x + $box_width}]] [um [expr {$y + $box_height}]]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $prefix]
  foreach inst [$block getInsts] {
    if {[string match $prefix.* [$inst getName]]} { $group addInst $inst }
  }
}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# The band's M6 pair stands in the middle of the empty rows between the band
# and the partitions.
set band_middle [expr {($band_height + $partition_y) / 2.0}]
set ::env(PDN_BAND_M6_OFFSET) [format %.3f [expr {$band_middle - (0.288 + 0.096) / 2.0}]]

# The strip's second M6 pairs stand midway between the core's, from the
# first clear of the partitions' north edge to the last under the die's.
set strip_m6_y [expr {fmod($::env(PDN_M6_OFFSET) + $::env(PDN_M6_PITCH) / 2.0, $::env(PDN_M6_PITCH))}]
while {$strip_m6_y < $strip_floor} { set strip_m6_y [expr {$strip_m6_y + $::env(PDN_M6_PITCH)}] }
set strip_m6_pairs 0
while {$strip_m6_y + $strip_m6_pairs * $::env(PDN_M6_PITCH) + $::env(PDN_M6_SPAN) < $die_height - 0.5} {
  incr strip_m6_pairs
}
set ::env(PDN_STRIP_M6_OFFSET) [format %.3f $strip_m6_y]
set ::env(PDN_STRIP_M6_STRAPS) [expr {2 * $strip_m6_pairs}]

source $::env(SCRIPTS_DIR)/top_pdn.tcl
pdngen

# The M6 straps over one SRAM, to the log, so that the macro grid's stripes
# are seen to stand between the core's
set probe [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap inst [$block getInsts] {expr {[string match $::env(SRAM_CELL) [[$inst getMaster] getName]] ? $inst : [continue]}}]] 0]
set probe_box [$probe getBBox]
set m6_ys {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach sbox [$swire getWires] {
    if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M6"} { continue }
    if {[$sbox xMax] < [$probe_box xMin] || [$sbox xMin] > [$probe_box xMax]} { continue }
    if {[$sbox yMin] < [$probe_box yMin] || [$sbox yMax] > [$probe_box yMax]} { continue }
    lappend m6_ys [format %.3f [to_um [$sbox yMin]]]
  }
}
puts "floorplan: VDD M6 straps over [$probe getName] at y [lsort -real -unique $m6_ys]; strip pairs at $::env(PDN_STRIP_M6_OFFSET) um, $::env(PDN_STRIP_M6_STRAPS) straps"

# ------------------------------------------------------------------------------
# Supply wires clear of the partitions
# ------------------------------------------------------------------------------

# pdngen leaves some channel straps reaching a few tenths of a micron over a
# partition edge, into its obstructions. Both are cut back to the
# partition's outline, less BAND_STUB_SETBACK at its south edge: below it,
# the M5 straps stay as stubs in the gaps of the partition's south pin row
# and feed the band's rails from the band's M6 pair. The rails on M1 and M2
# stay, and so do the M6 to M7 vias onto the partitions' pins.
set stub_top [expr {$partition_y - $::env(BAND_STUB_SETBACK)}]
set clear_areas [lmap inst $partitions {
  set box [$inst getBBox]
  list [$box xMin] [um $stub_top] [$box xMax] [$box yMax]
}]

proc overlaps {rect area} {
  lassign $rect x0 y0 x1 y1
  lassign $area a0 b0 a1 b1
  return [expr {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0}]
}

# Parts of a rectangle outside an area, along its long side
proc cut_rect {rect area} {
  if {![overlaps $rect $area]} { return [list $rect] }
  lassign $rect x0 y0 x1 y1
  lassign $area a0 b0 a1 b1
  set pieces {}
  if {$x1 - $x0 >= $y1 - $y0} {
    if {$x0 < $a0} { lappend pieces [list $x0 $y0 $a0 $y1] }
    if {$x1 > $a1} { lappend pieces [list $a1 $y0 $x1 $y1] }
  } else {
    if {$y0 < $b0} { lappend pieces [list $x0 $y0 $x1 $b0] }
    if {$y1 > $b1} { lappend pieces [list $x0 $b1 $x1 $y1] }
  }
  return $pieces
}

set cut_layers {M3 M4 M5 M6}
set removed 0
set trimmed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set hit 0
      foreach area $clear_areas {
        if {[overlaps $rect $area]} { set hit 1 }
      }
      if {!$hit} { continue }
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set bottom [[$via getBottomLayer] getName]
        if {$bottom in {M2 M3 M4 M5}} {
          odb::dbSBox_destroy $box
          incr removed
        }
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] ni $cut_layers} { continue }
      set pieces [list $rect]
      foreach area $clear_areas {
        set pieces [concat {*}[lmap piece $pieces {cut_rect $piece $area}]]
      }
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr trimmed
      foreach piece $pieces {
        lassign $piece x0 y0 x1 y1
        if {min($x1 - $x0, $y1 - $y0) > 0 && max($x1 - $x0, $y1 - $y0) >= [um 0.2]} {
          odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape
        }
      }
    }
  }
}

# pdngen also made supply pin shapes where the band's M6 pieces met the west
# die edge. With those pieces gone they float, and the grid check finds the
# supplies in more than one piece. The band's rail pins on M1 and M2 stay.
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMax] <= [um $partition_y] && [[$box getTechLayer] getName] in $cut_layers} {
          odb::dbBox_destroy $box
          incr removed
        }
      }
    }
  }
}
puts "floorplan: $trimmed supply wires cut back and $removed vias and pin shapes removed at the partitions"

# Only every BAND_STUB_EVERY-th pair keeps its stubs: each stub's via stacks
# close M2 and M4 tracks at every rail, and the band's horizontal wires
# overflowed global routing with a stub at every pair.
set thinned 0
foreach inst $partitions {
  set box   [$inst getBBox]
  set south [$box yMin]
  set spans {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} { continue }
        if {[$wire yMax] > $south || [$wire xMax] <= [$box xMin] || [$wire xMin] >= [$box xMax]} { continue }
        set k [expr {round(double([$wire xMin] - [$box xMin]) / [um $::env(PDN_M5_PITCH)])}]
        if {$k % $::env(BAND_STUB_EVERY)} {
          lappend spans [list [$wire xMin] [$wire xMax]]
        }
      }
    }
  }
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire yMin] >= $south} { continue }
        if {[$wire isVia]} {
          set via [$wire getTechVia]
          if {$via eq "NULL"} { set via [$wire getBlockVia] }
          if {[[$via getBottomLayer] getName] ni {M2 M3 M4 M5}} { continue }
        } elseif {[[$wire getTechLayer] getName] ni {M3 M4 M5}} {
          continue
        }
        foreach span $spans {
          lassign $span x0 x1
          if {[$wire xMin] < $x1 && [$wire xMax] > $x0} {
            odb::dbSBox_destroy $wire
            incr thinned
            break
          }
        }
      }
    }
  }
}
puts "floorplan: $thinned stub wires and vias removed, keeping every $::env(BAND_STUB_EVERY) pairs"

# Each M5 stub under a partition must keep PIN_STRAP_CLEARANCE from every
# pin of the partition's south row, or the stubs and the PHY wires short.
set stubs 0
foreach inst $partitions {
  set box   [$inst getBBox]
  set south [$box yMin]
  set pin_spans {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
    set pin [$iterm getBBox]
    if {[$pin yMin] == $south} { lappend pin_spans [list [$pin xMin] [$pin xMax]] }
  }
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} { continue }
        if {[$wire yMax] > $south || [$wire xMax] <= [$box xMin] || [$wire xMin] >= [$box xMax]} { continue }
        incr stubs
        foreach span $pin_spans {
          lassign $span p0 p1
          set gap [expr {max($p0 - [$wire xMax], [$wire xMin] - $p1)}]
          if {$gap < [um $::env(PIN_STRAP_CLEARANCE)]} {
            error [format "floorplan: M5 stub of %s at x = %.3f stands %.3f um from a pin of %s; move the partition's SOUTH_PIN_GAPS" \
              $net_name [to_um [$wire xMin]] [to_um $gap] [$inst getName]]
          }
        }
      }
    }
  }
}
if {$stubs == 0} {
  error "floorplan: no M5 stub feeds the PHY band"
}
puts "floorplan: $stubs M5 stubs in the PHY band, each clear of the partitions' south pins"

# ------------------------------------------------------------------------------
# Routing blockages over the partitions
# ------------------------------------------------------------------------------

# Set after pdngen, which leaves out vias under a routing obstruction. Below
# M7 only the pin layers stay open, and only in the pin bands.
set pin_layers {}
set band_north 0
set band_south 0
foreach mterm [$partition_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} { continue }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {[lsearch $pin_layers $layer] < 0} { lappend pin_layers $layer }
      if {[$box yMin] == 0} {
        set band_south [expr {max($band_south, [$box yMax])}]
      } else {
        set band_north [expr {max($band_north, [$partition_master getHeight] - [$box yMin])}]
      }
    }
  }
}
# The layer above each pin layer stays open in the bands too: the router
# lands its vias onto the pins there, and those pads shorted the closed M6.
set band_layers $pin_layers
foreach layer_name $pin_layers {
  set above [[$tech findLayer $layer_name] getUpperLayer]
  if {$above ne "NULL" && [$above getType] eq "CUT"} { set above [$above getUpperLayer] }
  if {$above ne "NULL" && [lsearch $band_layers [$above getName]] < 0} {
    lappend band_layers [$above getName]
  }
}
set margin [um 0.1]
foreach inst $partitions {
  set box [$inst getBBox]
  foreach layer_name $::env(BLOCKED_LAYERS) {
    set layer [$tech findLayer $layer_name]
    if {[lsearch $band_layers $layer_name] >= 0} {
      odb::dbObstruction_create $block $layer [$box xMin] [expr {[$box yMin] + $band_south + $margin}] \
        [$box xMax] [expr {[$box yMax] - $band_north - $margin}]
    } else {
      odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/scan_swap.tcl

# Each partition chain ends on the top scan output numbered as its scan
# input. The tie cell that held that output low goes.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION_CELL)} { continue }
  foreach iterm [$inst getITerms] {
    if {![regexp "^$::env(SCAN_OUT)\\\[(\[0-9\]+)\\\]\$" [[$iterm getMTerm] getName] -> bit]} { continue }
    set source_net [[$inst findITerm [format "%s\[%d\]" $::env(SCAN_IN) $bit]] getNet]
    regexp "\\\[(\[0-9\]+)\\\]\$" [[lindex [$source_net getBTerms] 0] getName] -> chain
    set port [$block findBTerm [format "%s\[%d\]" $::env(SCAN_OUT) $chain]]
    set tied [$port getNet]
    $port disconnect
    foreach tie [$tied getITerms] {
      if {[$tie isOutputSignal] && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$tie getInst]
      }
    }
    if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
      odb::dbNet_destroy $tied
    }
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect [odb::dbNet_create $block [$port getName]]
    }
    $port connect [$iterm getNet]
  }
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/floorplan.txt w]
puts $report [format "%-28s %10.3f um" "partition width"   $partition_width]
puts $report [format "%-28s %10.3f um" "partition height"  $partition_height]
puts $report [format "%-28s %10.3f um" "channel"           $channel]
puts $report [format "%-28s %10.3f um" "PHY band height"   $band_height]
puts $report [format "%-28s %10.3f um" "partition y"       $partition_y]
puts $report [format "%-28s %10.3f um" "core M5 pitch"     $::env(PDN_M5_PITCH)]
puts $report [format "%-28s %10.3f um" "core M5 offset"    $::env(PDN_M5_OFFSET)]
puts $report [format "%-28s %10.3f um" "core M6 offset"    $::env(PDN_M6_OFFSET)]
puts $report [format "%-28s %10.3f um" "long leg width"    $leg_width]
puts $report [format "%-28s %10.3f um" "die width"         $die_width]
puts $report [format "%-28s %10.3f um" "die height"        $die_height]
puts $report [format "%-28s %10.3f um" "strip height"      $strip_height]
puts $report [format "%-28s %10.3f um" "notch width"       $notch_width]
puts $report [format "%-28s %10.3f um" "notch height"      $notch_height]
puts $report [format "%-28s %10s"    "SRAM orientation"  $orient]
puts $report [format "%-28s %10.3f um" "SRAM lower row y"  $lower_y]
puts $report [format "%-28s %10.3f um" "SRAM upper row y"  $upper_y]
puts $report [format "%-28s %10.1f um2" "L area"           $l_area]
puts $report [format "%-28s %10.1f um2" "partition footprints" $footprints]
puts $report [format "%-28s %10.1f um2" "top cell area"    $cell_area]
puts $report [format "%-28s %10.1f um2" "SRAM area"        $sram_area]
puts $report [format "%-28s %10.1f %%"  "top utilization" \
  [expr {100.0 * ($cell_area + $sram_area) / ($l_area - $footprints)}]]
puts $report [format "%-28s %10.2f"     "aspect (die width / height)" [expr {$die_width / $die_height}]]
close $report

write_db  $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
