# ============================================================================
# config.mk : flow settings of the dfi_subchannel partition
# ============================================================================

export DESIGN_NAME  = dfi_subchannel
export PLATFORM     = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
export NUM_CORES   ?= 6

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
# The first threshold gives the taps, fillers and tie cells.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
include $(PLATFORM_DIR)/config.mk
export ADDITIONAL_LEFS

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
export VERILOG_FILES = $(addprefix rtl/,dfi_pkg.sv dfi_subchannel.sv reset_sync.sv sync_cell.sv \
                         clock_gate.sv cmd_crossing.sv ca_slot_mapper.sv delay_pipe.sv \
                         write_shifter.sv lane_shifter.sv read_aligner.sv read_fifo.sv \
                         ring_segment.sv)

export SDC_DIR        = constraints/dfi_subchannel
export MODES          = high low scan
export SDC_FILE       = $(SDC_DIR)/high.sdc
export SIGNOFF_SDC_DIR = /opt/signoff

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Every flop is the x1 twin of a scan flop, so the swap after the floorplan
# finds one for each register.
export SYNTH_LIB_FILES   = $(WC_NLDM_LIB_FILES)
export SYNTH_DONT_USE    = $(DONT_USE_CELLS) DFFHQx4_* DFFHQNx2_* DFFHQNx3_* \
                           DFFLQx4_* DFFLQNx2_* DFFLQNx3_*
export SYNTH_PARAMETERS ?=
export SYNTH_EFFORT      = medium
export SLVT_LIMIT_PCT    = 35

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export CORE_UTILIZATION  = 54
export CORE_ASPECT_RATIO = 0.62
export CORE_MARGIN       = 1.08

# The outline of release 1.0 (die 98.766 x 62.1 um), which the top's
# partition step, supply pairs and SOUTH_PIN_GAPS assume
export CORE_ROWS         = 222
export CORE_SITES        = 1789
export IO_PLACEMENT_TCL  = flow/dfi_subchannel/pins.tcl
export PDN_TCL           = flow/dfi_subchannel/pdn.tcl
export TAPCELL_DISTANCE  = 25
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Gaps in the south pin row (first west edge, pitch, width in um, from the
# partition's origin), one under each M5 supply pair that the top brings up
# into its PHY band: pairs of 0.312 um on a 4.608 um pitch, the first with
# its middle at 3.324 um, with 0.144 um clear on each side. The top's
# floorplan stops if a pin stands within its clearance of a pair.
export SOUTH_PIN_GAPS    = 3.024 4.608 0.6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
export SCAN_FLOP_PAIRS   = DFFHQNx1:SDFHx1 DFFLQNx1:SDFLx1
export SCAN_EXCLUDE      = u_rst_*
export SCAN_ENABLE       = scan_en
export SCAN_IN           = scan_in
export SCAN_OUT          = scan_out
export SCAN_CHAINS       = 8
export SCAN_MAX_LENGTH   = 1000

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY     = 0.66

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
export EQUIV_CLOCKS      = dfi_clk phy_clk ring_clk
export EQUIV_CONSTANTS   = scan_en: 0
export EQUIV_WALL_S      = 3600
