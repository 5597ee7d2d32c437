# ---------------------------------------------------------------------------
# dfi_gearbox.toml : top-level sign-off configuration, release 1.4
# ---------------------------------------------------------------------------

# Release 1.4's layout of the top, on release 1.4's ECO partition and its
# views, at the default speed grade (DDR5-8000)
include = ["signoff/dfi_gearbox.limits.toml", "signoff/dfi_gearbox.common.toml"]
design  = "design.json"

# The partition's views; CI's early run points this at the placed
# partition's abstract, whose pins and outline are the ECO partition's
[vars]
partition = "build/dfi_subchannel_eco"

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
# Partition: the ECO partition, whose own sign-off at this grade
# the levels check reads and whose power the top counts; named, since a
# later run of the partition at DDR5-8800 would otherwise be taken
# ---------------------------------------------------------------------------

[[macro]]
name   = "dfi_subchannel"
report = "build/signoff/dfi_subchannel-eco/report.json"
lef  = "$partition/dfi_subchannel.lef"
gds  = "$partition/final.gds"
lib  = { slow = "$partition/dfi_subchannel_ss.lib", typical = "$partition/dfi_subchannel_tt.lib", fast = "$partition/dfi_subchannel_ff.lib" }
