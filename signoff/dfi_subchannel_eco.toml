# ---------------------------------------------------------------------------
# dfi_subchannel_eco.toml : partition sign-off of the hold ECO, release 1.1
# ---------------------------------------------------------------------------

include = ["signoff/dfi_subchannel.limits.toml", "signoff/dfi_subchannel.common.toml"]
name    = "dfi_subchannel-eco"
design  = "designs/dfi_subchannel.json"

[files]
synth = "build/dfi_subchannel/1_synth.v"
def   = "build/dfi_subchannel_eco/final.def"
gds   = "build/dfi_subchannel_eco/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

# HIGH and LOW as released; scan with one clock a clock port and the
# boundary skew budget between them
[[mode]]
name = "high"
sdc  = ["constraints/dfi_subchannel/high.sdc"]

[[mode]]
name = "low"
sdc  = ["constraints/dfi_subchannel/low.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/dfi_subchannel/eco/scan.sdc"]

# ---------------------------------------------------------------------------
# Frozen against release 1.0
# ---------------------------------------------------------------------------

[frozen]
start = "build/dfi_subchannel/final.def"
keep  = ["logic", "pins", "outline", "placement", "clock_tree"]

# ---------------------------------------------------------------------------
# Goals of the ECO
# ---------------------------------------------------------------------------

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "nets_rerouted"
