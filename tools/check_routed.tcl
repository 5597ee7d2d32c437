# ============================================================================
# check_routed.tcl : opens and loose ends by metal alone
# ============================================================================

# check_wiring is laypnr's own; the count goes into the stage's report.
set wiring_faults [check_wiring]
