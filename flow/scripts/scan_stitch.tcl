# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

# Every chain stays on one clock tree, so none needs a lockup latch. Each
# tree gets whole chains, at least one per SCAN_MAX_LENGTH flops, and the
# spare chains go to the trees whose chains are longest. A tree's flops are
# cut into strips by x, one strip a chain. Each chain runs south along the
# west half of its strip and back north along the east half, so both of its
# ends lie near the scan pins on the north edge.

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock tree of each scan flop
# ----------------------------------------------------------------------------
# The tree is named by the port at its root, found through buffers,
# inverters and clock gates.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set flops {}
set roots {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $roots $clock_net]} {
    dict set roots $clock_net [clock_root $clock_net]
  }
  set root [dict get $roots $clock_net]
  if {$root eq ""} {
    error "scan: no clock port found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $root [list $inst $x $y]
}

# ----------------------------------------------------------------------------
# Chains per tree
# ----------------------------------------------------------------------------
set max_length $::env(SCAN_MAX_LENGTH)
set chains     $::env(SCAN_CHAINS)

dict for {root members} $flops {
  dict set share $root [expr {int(ceil([llength $members] / double($max_length)))}]
}
set spare [expr {$chains - [tcl::mathop::+ {*}[dict values $share]]}]
if {$spare < 0} {
  error "scan: [dict size $flops] trees need more than $chains chains of $max_length flops"
}
for {} {$spare > 0} {incr spare -1} {
  set longest ""
  dict for {root count} $share {
    set length [expr {[llength [dict get $flops $root]] / double($count)}]
    if {$longest eq "" || $length > $best} {
      set longest $root
      set best    $length
    }
  }
  dict incr share $longest
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# A flop whose data comes from another tree within a few gates is the first
# stage of a synchronizer, and must not end a chain.
proc crosses_trees {inst root} {
  set nets [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level < 4} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        set clock  [$driver findITerm CLK]
        if {$clock ne "NULL"} {
          set driver_root [clock_root [$clock getNet]]
          if {$driver_root ne "" && $driver_root ne $root} {
            return 1
          }
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

set ordered {}
dict for {root members} $flops {
  set count [dict get $share $root]
  set by_x  [lsort -integer -index 1 $members]
  set total [llength $by_x]
  for {set strip 0} {$strip < $count} {incr strip} {
    set part   [lrange $by_x [expr {$strip * $total / $count}] [expr {($strip + 1) * $total / $count - 1}]]
    set middle [expr {[llength $part] / 2}]
    set down   [lsort -integer -decreasing -index 2 [lrange $part 0 [expr {$middle - 1}]]]
    set up     [lsort -integer -increasing -index 2 [lrange $part $middle end]]
    set chain  [lmap member [concat $down $up] {lindex $member 0}]

    set last [expr {[llength $chain] - 1}]
    while {$last > 0 && [crosses_trees [lindex $chain $last] $root]} {
      incr last -1
    }
    if {$last < [llength $chain] - 1} {
      set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
    }
    lappend ordered [list $root $chain]
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# Chain c runs from scan_in[c] to scan_out[c]. The output ports were tied low
# in the netlist: the tie cells go, and each port takes its last flop's QN.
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

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach entry $ordered {
  lassign $entry root chain
  set in_name  [format "%s\[%d\]" $::env(SCAN_IN) $index]
  set out_name [format "%s\[%d\]" $::env(SCAN_OUT) $index]

  set previous [port_net $in_name]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  set out_port [$block findBTerm $out_name]
  set tied     [$out_port getNet]
  $out_port disconnect
  foreach iterm [$tied getITerms] {
    set cell [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match TIE* [[$cell getMaster] getName]]} {
      odb::dbInst_destroy $cell
    }
  }
  if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
    odb::dbNet_destroy $tied
  }
  $out_port connect $previous

  puts $report [format "chain %d  clock %-10s  flops %4d  first %s  last %s" $index $root \
    [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $report
puts "scan: $index chains stitched, see $::env(REPORTS_DIR)/scan_chains.txt"
