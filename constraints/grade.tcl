# ============================================================================
# grade.tcl : speed grade, which sets the HIGH clocks' period
# ============================================================================

# One setting selects the grade: DFI_GRADE, as a Tcl variable (the sign-off
# configurations of a grade set it in each mode) or in the environment
# (make DFI_GRADE=8800). DDR5-8000 is the default. Only the HIGH clocks
# (dfi_clk_h, phy_clk_h) change with the grade; LOW, ring_clk and scan_clk
# stay as they are (Yambol-DFI Specification, section 10 Clocks and Modes).
#
#   grade   DRAM data rate   HIGH clock   HIGH period (ps)
#   8000    DDR5-8000        1.0 GHz      1000
#   8800    DDR5-8800        1.1 GHz       909
array set ::grade_period_h {
    8000    1000
    8800     909
}

if {[info exists ::DFI_GRADE] && $::DFI_GRADE ne ""} {
    set ::grade $::DFI_GRADE
} elseif {[info exists ::env(DFI_GRADE)] && $::env(DFI_GRADE) ne ""} {
    set ::grade $::env(DFI_GRADE)
} else {
    set ::grade 8000
}
if {![info exists ::grade_period_h($::grade)]} {
    error "unknown speed grade '$::grade': [lsort [array names ::grade_period_h]]"
}
set ::period_h $::grade_period_h($::grade)

# Least setup uncertainty of any clock in ps: 3% of the period, but never
# below the 30 ps that the limits set for the HIGH clocks
set ::setup_uncertainty_floor 30
