# ============================================================================
# top_trunk_routing.tcl : upper layers for the top's clock trunks
# ============================================================================

# The router's own command, which keeps the trunk nets on the upper layers
set_net_routing -layers $::env(TRUNK_LAYERS) [get_nets $trunk_nets]
