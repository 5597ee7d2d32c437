# ============================================================================
# top_routed_repair.tcl : timing repair on the extracted routed top
# ============================================================================

# The router's own command: repairs on extracted wires, then reroutes and
# extracts again
repair_routed_timing \
  -hold_margin  $::env(HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args   [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
                      -top_routing_layer $::env(MAX_ROUTING_LAYER)]
