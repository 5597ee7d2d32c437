# ==============================================================================
# top_cts.tcl : dfi_gearbox clock trees
# ==============================================================================

# Planned structure, of which this script so far builds the stock trees:
#
#   dfi_clk      u_dfi_clk_mux above the middle channel drives one trunk along
#                the strip, with a tap over each partition for that
#                subchannel's port registers, its five SRAM wclk pins and its
#                partition's dfi_clk pin.
#   phy_clk<c>   u_phy_clk_mux<c> at the notch corner drives one trunk west to
#                the tap over partition c, for the five rclk pins, the FIFO
#                read side and the partition's phy_clk pin.
#   ring_clk     u_ring_clk_mux at the west end feeds one small tree.
#
# Trunks use wide buffers on M6 at twice the width and spacing. Each tap is
# balanced against its partition's clock-pin latency from the Liberty view.
# The SRAM clock pins come off before the trees are built and go onto the
# register leaves after, since the tree builder would else give them a macro
# tree of their own, clocked well ahead of the registers.

source $::env(SCRIPTS_DIR)/read_libraries.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform prices clock wires at 51 ohm/um, where M5 has 19
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW)

# ------------------------------------------------------------------------------
# Repair behind the trees
# ------------------------------------------------------------------------------

# Port budgets count from the clock arrival at the port registers, which the
# SDC reads only once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

write_db  $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
