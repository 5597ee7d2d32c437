# ==============================================================================
# top_sram_trial.tcl : routing trial of one write FIFO's SRAM pins
# ==============================================================================

# Every signal net is taken out of a copy of the placed top but those that
# reach the data and control pins of the SRAMs feeding one partition, which
# are then routed in detail. The clock pins are left out: their nets still
# reach every register before the tree is built.

source $::env(SCRIPTS_DIR)/read_libraries.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(SET_RC_TCL)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Nets of the group
# ------------------------------------------------------------------------------

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_CELL)} {
    lappend partitions [list [$inst getName] $inst]
  }
}
set fed [lindex [lsort -dictionary -index 0 $partitions] $::env(TRIAL_CHANNEL) 1]

set srams {}
foreach inst [$block getInsts] {
  if {![string match $::env(SRAM_CELL) [[$inst getMaster] getName]]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match rdata_out* [[$iterm getMTerm] getName]] || $net eq "NULL"} { continue }
    foreach sink [$net getITerms] {
      if {[$sink getInst] eq $fed && [lsearch $srams $inst] < 0} { lappend srams $inst }
    }
  }
}

set keep {}
foreach inst $srams {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] eq "CLOCK"} { continue }
    if {[[$iterm getMTerm] getName] in {wclk rclk}} { continue }
    dict set keep [$net getName] 1
  }
}

# The partition's PHY nets go along: each is a port on top of its pin.
set phy_nets 0
foreach iterm [$fed getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]] && [[$iterm getBBox] yMin] == [[$fed getBBox] yMin]} {
    dict set keep [$net getName] 1
    incr phy_nets
  }
}

set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
  if {![dict exists $keep [$net getName]]} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    incr removed
  }
}

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route
detailed_route -no_timing -output_drc $::env(REPORTS_DIR)/sram_trial_drc.rpt

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set markers 0
if {[file exists $::env(REPORTS_DIR)/sram_trial_drc.rpt]} {
  set drc [open $::env(REPORTS_DIR)/sram_trial_drc.rpt]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type*" $line]} { incr markers }
  }
  close $drc
}

set open_nets 0
foreach net [$block getNets] {
  if {[dict exists $keep [$net getName]] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open_nets
  }
}

set report [open $::env(REPORTS_DIR)/sram_trial.rpt w]
puts $report [format "%-22s %s" "partition"     [$fed getName]]
puts $report [format "%-22s %s" "SRAMs"         [join [lmap inst $srams {$inst getName}] " "]]
puts $report [format "%-22s %s" "orientations"  [lsort -unique [lmap inst $srams {$inst getOrient}]]]
puts $report [format "%-22s %d" "nets routed"   [dict size $keep]]
puts $report [format "%-22s %d" "of them PHY nets" $phy_nets]
puts $report [format "%-22s %d" "nets removed"  $removed]
puts $report [format "%-22s %d" "nets without wire" $open_nets]
puts $report [format "%-22s %d" "drc markers"   $markers]
close $report

write_def $::env(RESULTS_DIR)/sram_trial.def
