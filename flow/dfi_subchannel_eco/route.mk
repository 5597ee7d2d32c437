# ============================================================================
# route.mk : dfi_subchannel hold ECO settings
# ============================================================================

include flow/dfi_subchannel/route.mk

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# Hold is repaired in the modes that carry the boundary budget, 5 ps past it
# for what flat timing at the top reads worse than the block alone. HIGH and
# LOW are only checked, and keep the release's repair.
export ECO_HOLD_MODES  = scan capture
export ECO_HOLD_MARGIN = 5
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
export ECO_REPAIR_TCL  = tools/eco_repair.tcl
