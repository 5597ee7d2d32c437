# ---------------------------------------------------------------------------
# dfi_gearbox_sram_clocks_on_8800.toml : power and IR of release 1.4's top at
# DDR5-8800 with every SRAM clocked on every cycle
# ---------------------------------------------------------------------------

# An analysis configuration, not a sign-off: run it with --only power,ir.
# It is the sign-off configuration of the grade with one change, the SRAM
# clock gates' cell replaced by a model that passes every edge
# (tb/models/sram_gates_open.v), as if each gate's enable were held on. Its
# IR figure is the drop that the grid carries without the gates' saving,
# which the top's share of 1.2% of 0.63 V must cover too.
include = ["signoff/dfi_gearbox.limits.toml", "signoff/dfi_gearbox.common.toml"]
name    = "dfi_gearbox-8800-sram-clocks-on"
design  = "designs/dfi_gearbox_8800.json"

# The partition's views; CI's early run points this at the placed
# partition's abstract, whose pins and outline are the ECO partition's
[vars]
partition = "build/dfi_subchannel_eco"

[files]
synth = "build/dfi_gearbox/1_synth.v"
def   = "build/dfi_gearbox/final.def"
gds   = "build/dfi_gearbox/final.gds"

[sim]
models = ["tb/models/sram_gates_open.v"]

[[mode]]
name = "high"
sdc  = ["constraints/dfi_gearbox/high.sdc"]
vars = { DFI_GRADE = "8800" }

[[mode]]
name = "low"
sdc  = ["constraints/dfi_gearbox/low.sdc"]
vars = { DFI_GRADE = "8800" }

[[mode]]
name = "scan"
sdc  = ["constraints/dfi_gearbox/scan.sdc"]
vars = { DFI_GRADE = "8800" }

[[macro]]
name = "dfi_subchannel"
report = "build/signoff/dfi_subchannel-8800/report.json"
lef  = "$partition/dfi_subchannel.lef"
gds  = "$partition/final.gds"
lib  = { slow = "$partition/dfi_subchannel_ss.lib", typical = "$partition/dfi_subchannel_tt.lib", fast = "$partition/dfi_subchannel_ff.lib" }
