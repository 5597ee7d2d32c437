# ============================================================================
# repair_routed.tcl : repair on extracted wires, routed again
# ============================================================================

# laypnr extracts, repairs and routes again in rounds, and keeps a round
# only if it gains. Hold at FF is read again here, on wires that couple more
# than the estimates did.
set_extraction_rules_file $::env(RCX_RULES)
repair_routed_timing \
  -hold_margin  $::env(HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args   [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
                      -top_routing_layer $::env(MAX_ROUTING_LAYER)]
