# Yambol-DFI

Yambol-DFI is a DDR5 DFI gearbox and command-slot scheduler for four PHY
subchannels, built in ASAP7 and closed at SS (0.63 V, 100 C) with 5% OCV
in three modes: `high` (DFI 1:4), `low` (DDR5-3200, DFI 1:2) and `scan`.
One layout serves two speed grades: DDR5-8000, with the HIGH clocks at
1.0 GHz, and DDR5-8800, with them at 1.1 GHz (909 ps). The top,
`dfi_gearbox`, holds the DFI port registers, four write FIFOs of five
64x64 SRAMs each, five glitch-free clock muxes, the frequency-change
sequencer and the ring decoder, and places the hardened partition
`dfi_subchannel` four times. Each partition maps DFI phases onto
DRAM-clock slots, delays the enables per rank and shifts each byte lane by
its leveling offset (Yambol-DFI Specification, section 1 Design).

![Routed top dfi_gearbox of release 1.5: the strip with the SRAMs and top logic above the four partitions, the notch at the south-east](runs/layout_dfi_gearbox.png)

**Status: release 1.5, not signed off at the top.** Release 1.5 lays both
levels out anew with a flow that reads each mode's constraints only once
the stage's wires are estimated or extracted, as sign-off does, and flat
timing reads the parasitics before the constraints (run 43). The port
budgets count from the register nearest the mean clock arrival, which is
chosen while the constraints are read; chosen without wires, it stood up
to 14.3 ps off the mean, and flat timing with the top's mode files missed
hold in release 1.4. It now passes. The RTL, limits and constraints are
those of release 1.4. The partition gives SIGNOFF PASS at both grades,
DDR5-8000 and DDR5-8800. The top is SIGNOFF OPEN at both grades on the
die-area goal alone (43,833 um2 against 38,600), which three floorplans
missed; every other check of the sign-off passes. The top's setup in
`high` at SS fell with the new layout, from +187.5 to +115.5 ps at
DDR5-8000 and from +96.5 to +24.5 ps at DDR5-8800 (run 43, section 3). The project's own checks list one miss, the top's floorplan
utilization and aspect, and every open item is in `signoff/pending` with
its figure and cause, and in the Yambol-DFI Integration Notes, section 13
Open Misses.

## Targets and measured results

Figures name their run, recorded in `runs/`. Release 1.4 is run 42, the
layouts of commit `74a6e25` signed off with `--record` at commits
`74a6e25` to `ac1d676`, which differ only in records, tests and comments;
release 1.5 is run 43, the layouts of commit `96b69f1` signed off with
`--record` at commits `96b69f1` (partition at both grades, top at
DDR5-8000) and `22ff290` (top at DDR5-8800), which differ only in
comments and the pending list. Slacks are worst over modes and corners
unless a corner is named. Figures that rest on the SRAM's typical-only
timing view are estimates.

| Target | Specification | 1.4, DDR5-8000 | 1.5, DDR5-8000 | 1.4, DDR5-8800 | 1.5, DDR5-8800 |
|---|---|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | PASS, 28 checks and the record written; repeated, 29 checks with the record matched (42) | PASS, 28 checks and the record written; repeated, 29 checks with the record matched (43) | PASS, 27 checks and the record written (42) | PASS, 27 checks and the record written (43) |
| Sign-off, top | SIGNOFF PASS | OPEN on die area alone, 28 checks pass; repeated, 29 with the record matched (42) | OPEN on die area alone, 28 checks pass; repeated, 29 with the record matched (43) | OPEN on die area alone, 28 checks pass (42) | OPEN on die area alone, 28 checks pass (43) |
| Setup at SS, partition / top | at least 0 | +348.9 / +187.5 ps (42) | +348.0 / +115.5 ps (43) | +257.9 / +96.5 ps (42) | +257.0 / +24.5 ps (43) |
| Hold, partition / top | at least 0 | +11.3 / +9.9 ps (42) | +7.2 / +8.1 ps (43) | +11.3 / +9.9 ps (42) | +7.2 / +8.1 ps (43) |
| Flat timing, four instances, hand-off constraints, setup SS / hold FF | at least 0 | +187.5 / +7.7 ps (42) | +124.8 / +5.5 ps (43) | +96.5 / +7.7 ps (42) | +33.8 / +5.5 ps (43) |
| Flat timing with the top's mode files, hold FF, `scan` / capture | at least 0 | +7.7 / -6.6 ps, listed miss (42) | +5.5 / +1.4 ps (43) | not run at the grade (42) | not run at the grade (43) |
| Write and read throughput, HIGH, lowest subchannel | 320 Gb/s; 352 Gb/s at DDR5-8800 | 320 / 320 Gb/s (42) | 320 / 320 Gb/s (43) | 352 / 352 Gb/s (42) | 352 / 352 Gb/s (43) |
| Frequency switch HIGH-LOW-HIGH, SS delays | 20 ns, no loss | 16.625 / 14.375 ns, seed 1; no timing-check violation outside the reset windows and synchronizers (42) | 16.625 / 14.375 ns, seed 1; no timing-check violation outside the reset windows and synchronizers (43) | 16.266 / 13.591 ns, seed 1; no timing-check violation outside the reset windows and synchronizers (42) | 16.266 / 13.591 ns, seed 1; no timing-check violation outside the reset windows and synchronizers (43) |
| Gating checks, five muxes, all modes, SS and FF | pass | 160 of 160, least 37.6 ps (42) | 160 of 160, least 38.6 ps (43) | 160 of 160, least 37.6 ps (42) | 160 of 160, least 38.6 ps (43) |
| Power, top, workload at TT | - | 154.6 mW (42) | 154.9 mW (43) | 163.3 mW (42) | 163.6 mW (43) |
| SRAMs' Liberty share of it | - | 51.0 mW (42) | 51.0 mW (43) | 55.5 mW (42) | 55.5 mW (43) |
| IR drop, top, worst rail, of 0.70 V / of 0.63 V | 1.2% of 0.63 V | 0.47% / 0.52% (42) | 0.47% / 0.53% (43) | 0.52% / 0.57% (42) | 0.52% / 0.58% (43) |
| The same, every SRAM clocked every cycle | 1.2% of 0.63 V | 0.64% / 0.71% (42) | 0.64% / 0.71% (43) | 0.68% / 0.75% (42) | 0.68% / 0.76% (43) |
| Both levels added, every SRAM on, of 0.63 V | 2% per rail | 0.86% (42) | 0.87% (43) | 0.92% (42) | 0.94% (43) |
| Hold cells, top, final netlist | - | 11,057 (42) | 11,589 (43) | same layout | same layout |
| Cell area, top, outside partitions and SRAMs | - | 3,723.5 um2 (42) | 3,765.5 um2 (43) | same layout | same layout |
| Router markers, top | none | none (42) | none (43) | same layout | same layout |
| Spare-cell groups | - | 28 groups, 196 cells (42) | 28 groups, 196 cells (43) | same layout | same layout |
| Skew over every tree, scan / capture at SS, FF | 80 ps | 73.6 / 79.2, 40.2 ps (42) | 64.9 / 70.6, 51.7 ps (43) | 73.6 / 79.2, 40.2 ps (42) | 64.9 / 70.6, 51.7 ps (43) |
| Boundary skew at the partitions, scan | 85 ps SS, 40 ps FF | 54.6 / 36.5 ps (42) | 58.3 / 37.1 ps (43) | 54.6 / 36.5 ps (42) | 58.3 / 37.1 ps (43) |
| Coverage, top, lines / branches | 90% | 100% / 99.6% (42) | 100% / 99.6% (43) | 100% / 99.6% (42) | 100% / 99.6% (43) |
| Mutants, top | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 (42) | 27 of 30, 19 of 20 (43) | 27 of 30, 19 of 20 (42) | 27 of 30, 19 of 20 (43) |
| Mutants, partition | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 (42) | 29 of 30, 17 of 20 (43) | 29 of 30, 17 of 20 (42) | 29 of 30, 17 of 20 (43) |
| Die area, partition / top | 6,300 / 38,600 um2 | 6,133 / 43,833 um2, top missed (42) | 6,133 / 43,833 um2, top missed (43) | same layout | same layout |
| Top utilization placed / leg aspect | 52% / 4.5 to 5.5 | 43.2% / 3.98, missed (42) | 42.8% / 3.98, missed (43) | same layout | same layout |
| Cells, partition / top, synthesized | 30,400 / 21,700 | 15,235 / 10,913 (42) | 15,235 / 10,914 (43) | same netlists | same netlists |

The mutants that the sign-off's draws leave alive have tests of their own
in `tests/directed`, which catch five of them; three are judged equivalent
at the documented clocks (run 42, section 2).

## Release

Release 1.5 is commit `e1d7256`, which records run 43; the commits after it
change only documents and records. `make signoff` builds it: the
partition's layout and its scripted hold ECO, the top on that ECO
partition, the sign-off of both levels at both grades, one whole sign-off
at a time, beside the top's layout, the hand-off views and the own checks
(`scripts/signoff_all.sh`). On this machine class the four sign-offs alone
take about 5,600 s (run 43). Release 1.5's `make signoff` was not run as one
command; run 43, section 6 gives what ran and how. The ECO stages that
release 1.4 used (the partition's hold ECO and the top's routed repair)
are stages of the new layout, so no ECO script or metal patch fell out of
use. Earlier releases rebuild from their own commits with
`git checkout <commit> && make signoff` (1.4 `dfaed68`, 1.3 `cf7d7b6`,
1.2.1 `b6f72c9`, 1.2 `3b1a945`, 1.1 `193cc4b`, 1.0 `d97dfb1`); the release
history is in the Yambol-DFI Integration Notes, section 14 Releases.

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`: the bench,
coverage and mutants on the RTL, the directed tests of the handshakes
(`tests/handshakes`) and of the bench's surviving mutants, each mutant
applied to a copy (`tests/directed`), the bench at the DDR5-8800 grade,
every sign-off configuration read, the speed-grade setting on faulty
copies, the partition's flow through global placement with its
equivalence proof, the early sign-off of both levels and of the top at the
grade, and the floorplan checks with their bad-input tests. A clean clone of commit `66e3275` passed it with an empty HOME and a bare PATH (18 passed, 0 failed, 912 s).

| Command | Result |
|---|---|
| `make signoff` | release 1.5: every layout, both grades' sign-off, the hand-off views, the own checks and the IR analyses with the SRAM clock gates held open |
| `make gds DESIGN=dfi_subchannel_eco`, `make gds-top` | the ECO partition and release 1.5's top |
| `make views DFI_GRADE=8800 VIEWS_PARTITION=dfi_subchannel_eco` | the hand-off views with the grade's constraints beside the default's |
| `signoff run signoff/dfi_gearbox_8800.toml` | the top's sign-off at DDR5-8800 |
| `signoff run signoff/dfi_gearbox_sram_clocks_on_8800.toml --only power,ir` | the top's drop at DDR5-8800 with every SRAM clocked on every cycle |

`DFI_GRADE=8800` selects the grade for the views, flat timing, the gating
table and the timed switch. Layouts are always built at the default grade.
Stages save their databases under `build/`, which is not committed, and are
redone when the content of their inputs changes. `make signoff` reports a
count of failed steps. It fails while the listed misses of the own checks
stand (section 13 of the integration notes).

## Tools

The project needs the machine's sign-off command, `signoff`. It is the
project's sign-off: only its SIGNOFF PASS counts as signed off. It also
needs OpenROAD, KLayout, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts. The synthesis, layout, simulation and equivalence
tools of the flow, with their versions, are listed in `tools/README.rst`.
The sign-off compares the whole bench with fixed copies (`signoff lock`):
its top with the clock generation, clock check and test sequences
(`tb/dfi_gearbox_tb.sv`, as in release 1.2.1), reference package, DFI
controller, scoreboard, PHY responder, ring master, protocol checker and
case player (`tb/dfi_ref_pkg.sv`, `tb/dfi_controller.sv`,
`tb/dfi_scoreboard.sv`, `tb/phy_responder.sv`, `tb/ring_master.sv`,
`tb/dfi_protocol_checker.sv`, `tb/case_player.sv`), the 22 directed-case
files in `tests/cases/` and both levels' limits files. These stay as they
are; a new check's test goes into a file of its own beside them.
The folders hold `rtl/`, `tb/`, `model/`, `tests/`,
`constraints/`, `flow/`, `tools/`, `scripts/`, `signoff/`, `designs/`,
`doc/` (specification, interface, integration notes, review) and `runs/`.
