# ============================================================================
# low.sdc : dfi_subchannel LOW mode, unchanged for the hold ECO
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] low.sdc]
