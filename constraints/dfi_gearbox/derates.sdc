# ============================================================================
# derates.sdc : dfi_gearbox on-chip variation derates
# ============================================================================

# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Write FIFO macros
# ----------------------------------------------------------------------------

# The register file has a typical view only, so it takes 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
