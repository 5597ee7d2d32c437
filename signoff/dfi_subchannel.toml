# ---------------------------------------------------------------------------
# dfi_subchannel.toml : partition sign-off configuration, release 1.0
# ---------------------------------------------------------------------------

include = ["signoff/dfi_subchannel.limits.toml", "signoff/dfi_subchannel.common.toml"]
design  = "designs/dfi_subchannel.json"

[files]
synth = "build/dfi_subchannel/1_synth.v"
def   = "build/dfi_subchannel/final.def"
gds   = "build/dfi_subchannel/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "high"
sdc  = ["constraints/dfi_subchannel/high.sdc"]

[[mode]]
name = "low"
sdc  = ["constraints/dfi_subchannel/low.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/dfi_subchannel/scan.sdc"]
