# ============================================================================
# scan_swap.tcl : replace flops by their scan twins
# ============================================================================

# Each flop of SCAN_FLOP_PAIRS becomes its scan twin of the same threshold
# under the same instance name, so that registers still pair by name. The
# scan enable reaches every twin now, and the scan inputs are stitched after
# global placement. Flops under SCAN_EXCLUDE (reset synchronizers) stay.

set block      [ord::get_db_block]
set db         [ord::get_db]
set enable_net [[$block findBTerm $::env(SCAN_ENABLE)] getNet]

set twins {}
foreach pair $::env(SCAN_FLOP_PAIRS) {
  lassign [split $pair :] plain scan
  dict set twins $plain $scan
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> kind suffix]} {
    continue
  }
  if {![dict exists $twins $kind]} {
    continue
  }
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }

  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $kind]_$suffix] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $enable_net
  incr swapped
}

puts "scan swap: $swapped flops replaced, $kept excluded"
