# ============================================================================
# route.mk : dfi_gearbox hold ECO settings
# ============================================================================

include flow/dfi_gearbox/route.mk

# ----------------------------------------------------------------------------
# Repair and checks
# ----------------------------------------------------------------------------
# Hold is repaired only where the ECO partition's views leave less than the
# margin, on the released placement and routing.
export ECO_HOLD_MARGIN   = 5
export ECO_REPAIR_TCL    = tools/eco_repair.tcl
export ROUTE_MARKERS_TCL = tools/route_markers.tcl
