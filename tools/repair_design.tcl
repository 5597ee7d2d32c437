# ============================================================================
# repair_design.tcl : electrical repair, ports under case analysis included
# ============================================================================

# laypnr leaves the loads of a port under set_case_analysis unbuffered unless
# told, and scan_en, held at 0 in the mission modes, reaches every scan flop.
# A tenth of each slew limit is kept in hand: without it, ten nets of the
# partition's routed repair ended 8 ps over the 320 ps limit at SS.
repair_design -case_ports -slew_margin 10
