# ============================================================================
# route_markers.tcl : router markers left on a routed layout
# ============================================================================

# laypnr counts the violations without routing. Its report goes beside the
# stage's others, and the count into the log.
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
