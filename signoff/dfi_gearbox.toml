# ---------------------------------------------------------------------------
# dfi_gearbox.toml : top-level sign-off configuration, release 1.0
# ---------------------------------------------------------------------------

include = ["signoff/dfi_gearbox.limits.toml", "signoff/dfi_gearbox.common.toml"]
design  = "design.json"

[files]
synth = "build/dfi_gearbox/1_synth.v"
def   = "build/dfi_gearbox/final.def"
gds   = "build/dfi_gearbox/final.gds"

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
lef  = "build/dfi_subchannel/dfi_subchannel.lef"
gds  = "build/dfi_subchannel/final.gds"
lib  = { slow = "build/dfi_subchannel/dfi_subchannel_ss.lib", typical = "build/dfi_subchannel/dfi_subchannel_tt.lib", fast = "build/dfi_subchannel/dfi_subchannel_ff.lib" }
