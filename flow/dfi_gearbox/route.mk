# ============================================================================
# route.mk : clock trees, routing and finishing of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Steps that need the router's own commands
# ----------------------------------------------------------------------------
export TOP_TRUNK_ROUTING_TCL = tools/top_trunk_routing.tcl
export TOP_ROUTED_REPAIR_TCL = tools/top_routed_repair.tcl

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Setup at SS and hold at FF, every mode at both. The register file has one
# view, which serves both corners under the SDC's 10% derate.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(PARTITION_DIR)/$(PARTITION_CELL)_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(PARTITION_DIR)/$(PARTITION_CELL)_ff.lib

# ----------------------------------------------------------------------------
# Clock trunks
# ----------------------------------------------------------------------------
# Trunk cells stand in the band above the SRAMs, TRUNK_CLEARANCE over their
# top edge, one repeater at most every TRUNK_REPEAT um. On M6 at twice the
# width a hop of 180 um costs less than two hops of 90 um.
export TRUNK_BUFFER       = BUFx16f_ASAP7_75t_L
export TRUNK_REPEAT       = 180
export TRUNK_CLEARANCE    = 2.0
export TRUNK_LAYERS       = M5-M7
export TRUNK_NDR          = clock_trunk
export TRUNK_NDR_LAYERS   = M2:M7

export DFI_CLOCK_MUX      = u_dfi_clk_mux.u_test_mux
export PHY_CLOCK_MUXES    = u_phy_clk_mux0.u_test_mux u_phy_clk_mux1.u_test_mux \
                            u_phy_clk_mux2.u_test_mux u_phy_clk_mux3.u_test_mux
export RING_CLOCK_MUX     = u_ring_clk_mux.u_test_mux
export SCAN_CLOCK_PORT    = scan_clk

# Latency inside the partition from each clock pin to its registers
export PARTITION_LATENCY  = $(PARTITION_DIR)/$(PARTITION_CELL)_latency_ss.txt
export SRAM_CLOCK_PINS    = wclk rclk
# Each SRAM port's clock gate stands in for the leaf copy at its pin
export SRAM_GATE_CELL       = ICGx5_ASAP7_75t_R
export SRAM_GATE_CLOCK_PIN  = CLK
export SRAM_GATE_OUTPUT_PIN = GCLK
# Tree levels above the register leaf's input that feed each gate; the
# ICGx5's clock to output into the SRAM pin is close to the leaf cell's
export SRAM_GATE_LEVELS_UP  = 0

#   DFI input port registers and the SRAMs' write clocks on a sibling tree
#   of each DFI tap, set this far ahead of the tap's other sinks (ps, scan
#   at SS, as the trees are brought into step). 25 ps saved 300 more hold
#   cells but cost 56 ps of setup in HIGH at SS (run 41), so 0.
export DFI_INPUT_REGISTERS = u_port_regs*.push_data* u_port_regs*.address* u_port_regs*.cs* \
                             u_port_regs*.wrdata_en* u_port_regs*.rddata_en* \
                             u_port_regs*.wrdata_cs* u_port_regs*.rddata_cs*
export DFI_INPUT_ADVANCE   = 0

#   trees brought into step, one delay cell at a time
export SCAN_BALANCE_BUFFER = BUFx2_ASAP7_75t_L

#   PHY partitions centred in their hold window at FF
export PHY_WINDOW_STEP     = 8

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------
export CTS_LEAF_SKEW      = 40
export CTS_WIRE_LAYER     = M5

# ----------------------------------------------------------------------------
# Repair after the trees
# ----------------------------------------------------------------------------
# Hold repair may spend up to 80% of the free area: at 50% it stopped with
# hold misses left. The SRAM inputs (about 50 ps of hold at every corner) and
# the scan-mode PHY outputs take most of its cells.
export HOLD_BUFFER_PERCENT = 80

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_CLK_ROUTING_LAYER = M4
export MAX_CLK_ROUTING_LAYER = M7
export ROUTE_MAX_WNS_LOSS    = 50
# At 0.25 and 0.15 global routing left 43 and 22 gcell edges one or two
# tracks over the reduced capacity, every one of them with free tracks.
export GRT_LAYER_ADJUSTMENT  = 0.10

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
export FINISH_FILL_CELLS = $(filter FILLER%,$(FILL_CELLS))
export PARTITION_GDS    ?= $(PARTITION_DIR)/final.gds

# The register file ships no layout
export GDS_ALLOW_EMPTY   = fakeregfile.*
