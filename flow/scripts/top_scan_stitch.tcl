# ==============================================================================
# top_scan_stitch.tcl : dfi_gearbox scan chains with lockup latches
# ==============================================================================

# Every flop of the top hangs on the output of a clock mux, and the top has
# fewer chains than trees, so chains cross from tree to tree. Each tree is
# taken whole, largest first, in a serpentine order along the strip, and the
# chains are cut at equal lengths. Where a chain leaves one tree for another,
# a latch open while the leaving tree's clock is low holds the last bit.

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Clock tree of each scan flop
# ------------------------------------------------------------------------------

# A tree is named by its root: a port, or the first cell up the clock path
# that is neither a buffer, an inverter nor a clock gate (a mux output).
proc tree_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [$driver getName] }
    set net [$input getNet]
  }
  return ""
}

set trees {}
set roots {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} { continue }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $roots $clock_net]} {
    dict set roots $clock_net [tree_root $clock_net]
  }
  lassign [$inst getLocation] x y
  dict lappend trees [dict get $roots $clock_net] [list $inst $x $y]
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

# Serpentine over columns of the strip, west to east, so that neighbours in a
# chain are neighbours on the die.
set column [expr {round($::env(SCAN_COLUMN) * [$block getDbUnitsPerMicron])}]
set sizes  [lmap {root members} $trees {list $root [llength $members]}]
set order  {}
foreach entry [lsort -integer -decreasing -index 1 $sizes] {
  set root    [lindex $entry 0]
  set members [dict get $trees $root]
  set keyed   {}
  foreach member $members {
    lassign $member inst x y
    set band [expr {$x / $column}]
    set key  [expr {$band % 2 ? -$y : $y}]
    lappend keyed [list $inst $band $key $root]
  }
  foreach member [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend order [list [lindex $member 0] [lindex $member 3]]
  }
}

set chains $::env(SCAN_CHAINS)
set total  [llength $order]
set length [expr {int(ceil($total / double($chains)))}]
if {$length > $::env(SCAN_MAX_LENGTH)} {
  error "scan: $total flops need chains longer than $::env(SCAN_MAX_LENGTH)"
}

# ------------------------------------------------------------------------------
# Segment ends
# ------------------------------------------------------------------------------

# A flop whose data comes from another tree within a few gates, such as a
# synchronizer's first stage, must not end a segment: the lockup latch or
# scan output behind it would be a second load on that stage. The last flop
# of the segment that is clear of this moves to its end. A macro or
# partition output counts as another tree.
proc crosses_trees {inst root} {
  set nets [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level < 4} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} { continue }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set driver [$iterm getInst]
        if {[[$driver getMaster] isBlock]} { return 1 }
        set clock [$driver findITerm CLK]
        if {$clock ne "NULL"} {
          if {[$clock getNet] ne "NULL" && [tree_root [$clock getNet]] ne $root} { return 1 }
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
        }
      }
    }
    set nets $next
  }
  return 0
}

proc clear_segment_end {segment} {
  set last [expr {[llength $segment] - 1}]
  set index $last
  while {$index >= 0 && [crosses_trees {*}[lindex $segment $index]]} {
    incr index -1
  }
  if {$index < 0 || $index == $last} { return $segment }
  return [concat [lreplace $segment $index $index] [list [lindex $segment $index]]]
}

proc clear_chain_ends {members} {
  set segments {}
  foreach member $members {
    if {[llength $segments] && [lindex $segments end 0 1] eq [lindex $member 1]} {
      lset segments end [concat [lindex $segments end] [list $member]]
    } else {
      lappend segments [list $member]
    }
  }
  return [concat {*}[lmap segment $segments {clear_segment_end $segment}]]
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block $name]
  }
  return [$bterm getNet]
}

proc output_net {inst} {
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  return [$output getNet]
}

set latch_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set report  [open $::env(REPORTS_DIR)/scan_chains.txt w]
set latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set members  [clear_chain_ends [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]]
  set previous [port_net [format "%s\[%d\]" $::env(SCAN_IN) $chain]]
  set tree     ""
  set last     ""
  set visited  {}
  foreach member $members {
    lassign $member inst root
    if {$tree ne "" && $root ne $tree} {
      # Lockup latch beside the leaving flop, on that flop's clock
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$latches"]
      lassign [$last getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block "scan_lockup_$latches"]
      [$latch findITerm Q] connect $previous
      incr latches
    }
    if {$root ne $tree} { lappend visited $root }
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    set tree $root
    set last $inst
  }

  # The output port was tied low in the netlist
  set out_port [$block findBTerm [format "%s\[%d\]" $::env(SCAN_OUT) $chain]]
  set tied     [$out_port getNet]
  $out_port disconnect
  foreach iterm [$tied getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
    odb::dbNet_destroy $tied
  }
  $out_port connect $previous

  puts $report [format "chain %d  flops %4d  trees %s" $chain [llength $members] $visited]
}
puts $report "lockup latches $latches"
close $report
puts "scan: $chains chains, $total flops, $latches lockup latches"
