# ============================================================================
# config.mk : dfi_gearbox on the hold ECO partition
# ============================================================================

# The ECO partition's GDS, abstract and timing views; its pins and outline
# are those of release 1.0.
export PARTITION_DIR = $(BUILD_DIR)/dfi_subchannel_eco

include flow/dfi_gearbox/config.mk
LEVEL_INCLUDES = flow/dfi_gearbox/config.mk flow/dfi_gearbox/route.mk

# The released top's routed database, which the top's own make rebuilds
export ECO_START = $(BUILD_DIR)/dfi_gearbox

LAYOUT_IMAGE = runs/layout_dfi_gearbox_eco.png
