# ============================================================================
# high.sdc : dfi_subchannel HIGH mode, unchanged for the hold ECO
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] high.sdc]
