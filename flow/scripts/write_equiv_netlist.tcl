# ============================================================================
# write_equiv_netlist.tcl : netlist without scan outputs for equivalence
# ============================================================================

# The scan outputs are tied low in the RTL and carry the chains here, so the
# comparison leaves them out on both sides.
read_db $::env(EQUIV_DB)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "$::env(SCAN_OUT)\\\[*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQUIV_NETLIST)
