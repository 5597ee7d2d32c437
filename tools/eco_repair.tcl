# ============================================================================
# eco_repair.tcl : hold repair of an ECO on extracted wires
# ============================================================================

# laypnr repairs, routes the changed nets again and extracts in rounds, and
# keeps a round only if it gains. Hold cells take free sites only: no cell
# is sized down to make room, and the locked start cells stay where they are.
repair_routed_timing \
  -skip_design \
  -hold_margin  $::env(ECO_HOLD_MARGIN) \
  -hold_args    [list -skip_size_down] \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args   [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
                      -top_routing_layer $::env(MAX_ROUTING_LAYER)]
