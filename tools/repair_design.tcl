# ============================================================================
# repair_design.tcl : electrical repair, ports under case analysis included
# ============================================================================

# laypnr leaves the loads of a port under set_case_analysis unbuffered unless
# told, and scan_en, held at 0 in the mission modes, reaches every scan flop.
repair_design -case_ports
