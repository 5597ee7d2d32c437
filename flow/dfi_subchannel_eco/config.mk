# ============================================================================
# config.mk : dfi_subchannel hold ECO on the release 1.0 layout
# ============================================================================

include flow/dfi_subchannel/config.mk
LEVEL_INCLUDES = flow/dfi_subchannel/config.mk flow/dfi_subchannel/route.mk

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------
# The released routed database, which the partition's own make rebuilds
export ECO_START = $(BUILD_DIR)/dfi_subchannel

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# HIGH and LOW as released; scan and capture with one clock a port and the
# boundary skew budget between them.
export SDC_DIR     = constraints/dfi_subchannel/eco
export MODES       = high low scan capture
SDC_EXTRA_FILES    = $(wildcard constraints/dfi_subchannel/*.sdc)

LAYOUT_IMAGE       = runs/layout_dfi_subchannel_eco.png
