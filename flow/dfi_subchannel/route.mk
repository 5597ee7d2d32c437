# ============================================================================
# route.mk : clock tree, routing and finishing settings of the partition
# ============================================================================

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Setup is repaired at SS and hold at FF, every mode at both.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# LVT buffers, the first threshold of the kit's list, and clock wires priced
# on M5.
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_BUFFERS     = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_MAX_SKEW    = 30
export CTS_WIRE_LAYER  = M5

# The shorter trees are brought to the PHY tree's mean arrival at SS
export CTS_BALANCE_CLOCK  = phy_clk_h
export CTS_BALANCE_PORTS  = dfi_clk dfi_clk_h ring_clk ring_clk
export CTS_BALANCE_BUFFER = BUFx2_ASAP7_75t_R
export CTS_BALANCE_STEP   = 30

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------
# Hold is padded 20 ps past the SDC's own 10 ps of uncertainty, for the
# coupling that extraction adds and for what flat timing at the top reads
# worse than the block alone. At 10 ps, with the top's trees in step at SS,
# the scan mode missed hold by 6.3 ps at FF on a synchronizer between the
# partition's PHY and DFI domains, whose pins the top's trees reach through
# paths of different make (delay cells against long wires), so their
# alignment differs between SS and FF.
export HOLD_MARGIN     = 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Detailed routing starts only from global routes that miss setup by no
# more than ROUTE_MAX_WNS_LOSS (ps).
export MIN_CLK_ROUTING_LAYER = M4
export MAX_CLK_ROUTING_LAYER = M6
export GRT_LAYER_ADJUSTMENT  = 0.25
export ROUTE_MAX_WNS_LOSS    = 50

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
export FINISH_FILL_CELLS = $(filter FILLER%,$(FILL_CELLS))
