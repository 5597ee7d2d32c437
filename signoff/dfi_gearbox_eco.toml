# ---------------------------------------------------------------------------
# dfi_gearbox_eco.toml : top sign-off of release 1.1, on the ECO partition
# ---------------------------------------------------------------------------

include = ["signoff/dfi_gearbox.limits.toml", "signoff/dfi_gearbox.common.toml"]
name    = "dfi_gearbox-eco"
design  = "design.json"

[files]
synth = "build/dfi_gearbox/1_synth.v"
def   = "build/dfi_gearbox_eco/final.def"
gds   = "build/dfi_gearbox_eco/final.gds"

# ---------------------------------------------------------------------------
# Modes, at the default speed grade (DDR5-8000)
# ---------------------------------------------------------------------------

[[mode]]
name = "high"
sdc  = ["constraints/dfi_gearbox/high.sdc"]

[[mode]]
name = "low"
sdc  = ["constraints/dfi_gearbox/low.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/dfi_gearbox/scan.sdc"]

# ---------------------------------------------------------------------------
# Partition
# ---------------------------------------------------------------------------

[[macro]]
name = "dfi_subchannel"
lef  = "build/dfi_subchannel_eco/dfi_subchannel.lef"
gds  = "build/dfi_subchannel_eco/final.gds"
lib  = { slow = "build/dfi_subchannel_eco/dfi_subchannel_ss.lib", typical = "build/dfi_subchannel_eco/dfi_subchannel_tt.lib", fast = "build/dfi_subchannel_eco/dfi_subchannel_ff.lib" }

# ---------------------------------------------------------------------------
# Frozen against release 1.0
# ---------------------------------------------------------------------------

# The start is release 1.0's routed top before fill, as the ECO reads it.
# Its final DEF is the ECO's own byte for byte when the ECO adds no cell,
# and sign-off takes no start that equals the final layout.
[frozen]
start = "build/dfi_gearbox_eco/start.def"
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
