# ============================================================================
# config.mk : flow settings of the dfi_gearbox top
# ============================================================================

export DESIGN_NAME  = dfi_gearbox
export PLATFORM     = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
export NUM_CORES   ?= 4

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
# The first threshold gives the taps, fillers and tie cells.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
include $(PLATFORM_DIR)/config.mk

export MAKE_TRACKS  = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SET_RC_TCL   = $(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
export SRAM_CELL      = fakeregfile_64x64
export SRAM_LEF       = $(PLATFORM_DIR)/lef/$(SRAM_CELL).lef
export SRAM_LIB       = $(PLATFORM_DIR)/lib/NLDM/$(SRAM_CELL).lib

export PARTITION_CELL = dfi_subchannel
# The partition after its hold ECO
export PARTITION_DIR ?= $(BUILD_DIR)/$(PARTITION_CELL)_eco
export PARTITION_LEF ?= $(PARTITION_DIR)/$(PARTITION_CELL).lef
export PARTITION_LIB ?= $(PARTITION_DIR)/$(PARTITION_CELL)_ss.lib

export ADDITIONAL_LEFS += $(SRAM_LEF) $(PARTITION_LEF)
export ADDITIONAL_LIBS += $(SRAM_LIB) $(PARTITION_LIB)

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
# The partition and the SRAM stay out of the sources: their Liberty views
# stand for them.
export VERILOG_FILES = $(addprefix rtl/,dfi_pkg.sv dfi_gearbox.sv dfi_port_regs.sv write_fifo.sv \
                         sram_64x64.sv sram_64x64_gated.sv clock_mux.sv select_sync.sv test_clock_mux.sv \
                         freq_switch.sv ring_decoder.sv reset_sync.sv sync_cell.sv clock_gate.sv)

export SDC_DIR        = constraints/dfi_gearbox
export MODES          = high low scan
# Modes that the flow's timing and repair weigh: the three modes and the
# scan capture cycle (test mode with scan_en at 0, scan_clk into every
# tree). With the trees in step, the capture setting asks for no hold cell
# beyond those of the three modes.
export REPAIR_MODES   = $(MODES) capture
export SDC_FILE       = $(SDC_DIR)/high.sdc
export SIGNOFF_SDC_DIR = /opt/signoff

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SYNTH_DONT_USE    = $(DONT_USE_CELLS) DFFHQx4_* DFFHQNx2_* DFFHQNx3_* \
                           DFFLQx4_* DFFLQNx2_* DFFLQNx3_*
export SYNTH_PARAMETERS ?=
export SYNTH_EFFORT      = medium
export SLVT_LIMIT_PCT    = 35

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The partitions stand along the south edge and the strip runs above them.
# The notch at the south-east corner is left to the PHY's PLL and master.
export TOP_UTILIZATION    = 52
export CHANNEL_MIN        = 2.4
export PARTITION_GRID     = 0.576
export NOTCH_WIDTH        = 30
export PARTITION_ROW_HALO = 0.5

#   PHY band, rows of the top's own under the partitions (rows of 0.27 um)
# Each holds a buffer for each of the 756 PHY ports of a partition and the
# hold cells of its ports. In the scan mode the PHY ports are timed against
# the mean arrival over every tree, so the launch and the reference stand on
# different trees and the derate leaves a narrow hold window. With the scan
# trees brought into step the ports need few hold cells, and seven rows take
# them with no global-routing overflow. The empty rows above keep the band
# out of the taps' macro halo (SRAM_HALO).
export PHY_BAND_ROWS      = 7
export PHY_BAND_GAP_ROWS  = 4

#   SRAMs (um)
# Upright, because the router found no legal way into the pins of SRAMs
# turned R90: their M4 pins then stand 0.096 um apart along one edge, closer
# than a landing of the least M4 area and the end-to-end rule allow.
# The strip is at least 36 um tall, not the 30 that the upright SRAMs alone
# need: at 30 um the SRAMs closed M2 to M4 over nearly its full height, and
# global routing overflowed on some 10,000 gcell edges, with M6 at 90%.
export SRAM_ORIENT        = R0
export STRIP_MIN          = 36
export SRAM_GAP_SOUTH     = 1.0
export SRAM_GAP_ROWS      = 2.0
export SRAM_Y_GRID        = 0.27
export SRAM_SPACING       = 2.2
export SRAM_HALO          = 1.0
export SRAM_CLEARANCE     = 1.0

#   power grid (um), core M5 and M6 straps as a VDD and VSS pair per pitch
# The floorplan sets the M5 pitch and offset from the partition step, at or
# below PDN_M5_PITCH, and the M6 offset from the partitions' own M6 pins.
export PDN_M5_WIDTH       = 0.120
export PDN_M5_SPACING     = 0.072
export PDN_M5_PITCH       = 5.400
export PDN_M6_PITCH       = 5.400
# The M6 pairs lie on the partition's own M6 supply pins (VSS below VDD),
# so that none crosses a partition's north pin band, where signal wires
# meet its pins. Off that pattern, a VSS strap at y = 57.45 shorted 76 of
# those wires at detailed routing.
export PDN_M6_SPAN        = 0.672
# M5 stubs under the partitions end this far below them (um)
export BAND_STUB_SETBACK  = 0.2
# Stubs stand under every second M5 pair, about 9.2 um apart
export BAND_STUB_EVERY    = 2
export PDN_SRAM_M5_PITCH  = 1.728
# At 0.120 the drop at the SRAMs was 1.27% against 1.2%.
export PDN_SRAM_M5_WIDTH  = 0.216

export TAP_DISTANCE       = 25
export TAP_CELL           = $(TAP_CELL_NAME)
export ROW_MIN_WIDTH      = 3.0
# The PHY band's rows stop this far short of the notch (um)
export ROW_NOTCH_SETBACK  = 0.216
# Channel rows keep this far from the partitions (um)
export CHANNEL_ROW_HALO   = 0.3

#   pins
export NOTCH_PIN_TRACKS   = 6
export NOTCH_PIN_SETBACK  = 4.0
export NOTCH_PIN_WIDTH    = 0.120
# The notch ports stand this far above the notch's edge (um). Abutting it,
# each left the router an M5 short against the notch, which it counts as
# an obstruction (15 markers, runs 35 and 38); a probe on the routed top
# cleared 14 of them at 0.072 and none below.
export NOTCH_PIN_EDGE_GAP = 0.192
# Partition scan ports stand within this reach of the partition's scan pins (um)
export SCAN_PIN_REACH     = 2.0
export RING_PIN_SPAN      = 12
export PIN_STRAP_CLEARANCE = 0.1

#   clock muxes
export CLOCK_MUX_PORTS    = dfi_clk_* phy_clk_* ring_clk
export CLOCK_MUX_CELLS    = u_*_clk_mux*
export CLOCK_MUX_BOX      = 6.0 2.16
export CLOCK_MUX_SETBACK  = 1.0

#   mission select of the clock muxes, one repeater chain per mux
export SELECT_BUFFER      = BUFx4_ASAP7_75t_R
export SELECT_REPEAT      = 40

#   routing, with the layers below M7 closed over the partitions
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export BLOCKED_LAYERS     = M1 M2 M3 M4 M5 M6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
export SCAN_FLOP_PAIRS   = DFFHQNx1:SDFHx1 DFFLQNx1:SDFLx1
export SCAN_EXCLUDE      = u_rst_* *.u_sync_h.* *.u_sync_l.*
export SCAN_ENABLE       = scan_en
export SCAN_IN           = scan_in
export SCAN_OUT          = scan_out
export SCAN_CHAINS       = 4
export SCAN_MAX_LENGTH   = 1000
export SCAN_COLUMN       = 5
export SCAN_LOCKUP_CELL  = DLLx1_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Spare cells, for a later metal-only change
# ----------------------------------------------------------------------------
# 196 cells, 1.8% of the top's synthesized cells (0.6% of all its cells
# after repair): groups of a tie-low cell, two inverters, a
# NAND2, a NOR2, an AO22 as a 2:1 multiplexer and a flop (role:cell)
export SPARE_GROUPS      = 28
export SPARE_TIE_CELL    = TIELOx1_ASAP7_75t_R
export SPARE_CELLS       = inv0:INVx2_ASAP7_75t_R inv1:INVx2_ASAP7_75t_R nand2:NAND2x1_ASAP7_75t_R \
                           nor2:NOR2x1_ASAP7_75t_R mux:AO22x1_ASAP7_75t_R dff:DFFHQNx1_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY     = 0.60
export TIE_SEPARATION    = 5
export SETUP_MARGIN      = 0

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
export CTS_ROOT_BUFFER   = BUFx12_ASAP7_75t_L
export CTS_BUFFERS       = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_MAX_SKEW      = 80
export HOLD_MARGIN       = 10
