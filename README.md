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

![Routed top dfi_gearbox of release 1.3: the strip with the SRAMs and top logic above the four partitions, the notch at the south-east](runs/layout_dfi_gearbox.png)

**Status: release 1.3, not signed off at the top.** Release 1.3 lays the
top out anew on release 1.1's ECO partition: clock gates on the write
FIFOs' SRAM ports, the DFI input port registers on trees of their own, a
second M6 pair over the SRAM strip, the notch pins clear of the notch and
28 spare-cell groups (run 41). The partition gives SIGNOFF PASS at both
grades, DDR5-8000 and DDR5-8800. The top is SIGNOFF OPEN at both grades on
the die-area goal alone (43,833 um2 against 38,600), which three
floorplans missed; every other check of the sign-off passes. The SRAM
clock gates cut the block's power by 28% at both grades, the top's IR drop
now meets its share at 0.63 V even with every SRAM clocked on every cycle,
and the router's checker ends with no marker. The top's hold cells were
not reduced in total, and the project's own checks list four misses of
release 1.3. Every open item is in `signoff/pending` with its figure and
cause, and in the Yambol-DFI Integration Notes, section 13 Open Misses.

## Targets and measured results

Figures name their run, recorded in `runs/`. Release 1.2.1 is the top of
run 38 on release 1.1's layouts (commit `193cc4b`), signed off at
DDR5-8800 in run 40; release 1.3 is run 41, the layout of commit
`e4f7062` signed off with the configurations of commit `cf7d7b6`. Slacks are
worst over modes and corners unless a corner is named. Figures that rest
on the SRAM's typical-only timing view are estimates.

| Target | Specification | 1.2.1, DDR5-8000 | 1.3, DDR5-8000 | 1.2.1, DDR5-8800 | 1.3, DDR5-8800 |
|---|---|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | PASS, 28 checks (37) | PASS, 29 checks (41) | PASS, 27 checks (40) | PASS, 28 checks (41) |
| Sign-off, top | SIGNOFF PASS | OPEN on die area alone (38) | OPEN on die area alone, 28 checks pass (41) | OPEN on die area alone (40) | OPEN on die area alone, 28 checks pass (41) |
| Setup at SS, partition / top | at least 0 | +327.1 / +175.4 ps (37 / 38) | +327.1 / +163.7 ps (41) | +236.1 / +84.4 ps (40) | +236.1 / +72.7 ps (41) |
| Hold, partition / top | at least 0 | +10.8 / +11.6 ps (37 / 38) | +10.8 / +1.8 ps (41) | +10.8 / +11.6 ps (40) | +10.8 / +1.8 ps (41) |
| Flat timing, four instances, setup SS / hold FF | at least 0 | +176.1 / +11.6 ps (38) | +163.7 / +2.3 ps (41) | +85.1 / +11.6 ps (39) | +72.7 / +2.3 ps (41) |
| Write and read throughput, HIGH, lowest subchannel | 320 Gb/s; 352 Gb/s at DDR5-8800 | 320 / 320 Gb/s (38) | 320 / 320 Gb/s (41) | 352.0 / 352.0 Gb/s (40) | 352 / 352 Gb/s (41) |
| Frequency switch HIGH-LOW-HIGH, SS delays | 20 ns, no loss | 16.625 / 14.375 ns, seed 1 (40) | 16.625 / 14.375 ns, seed 1; 6 timing-check violations at one ring register, listed (41) | 16.267 / 13.590 ns (40) | 15.017 / 13.590 ns, seed 1 (41) |
| Gating checks, five muxes, all modes, SS and FF | pass | 160 of 160 (38) | 160 of 160, least 37.8 ps (41) | 160 of 160 (39) | 160 of 160, least 37.8 ps (41) |
| Power, top, workload at TT | - | 214.2 mW (38) | 154.6 mW (41) | 229.2 mW (40) | 163.2 mW (41) |
| SRAMs' Liberty share of it | - | 110.3 mW (41, section 6) | 50.7 mW (41) | 121.1 mW (41, section 6) | 55.2 mW (41) |
| IR drop, top, worst rail, of 0.70 V / of 0.63 V | 1.2% of 0.63 V | 1.11% / 1.23% (38) | 0.48% / 0.53% (41) | 1.18% / 1.31%, over (40) | 0.52% / 0.58% (41) |
| The same, every SRAM clocked every cycle | 1.2% of 0.63 V | as above | 0.64% / 0.71% (41) | as above | 0.71% / 0.78% (41) |
| Both levels added, every SRAM on, of 0.63 V | 2% per rail | 1.37% (38) | 0.83% (41) | 1.46% (40) | 0.92% (41) |
| Hold cells, top, final netlist | - | 10,348 (41, section 2) | 10,791 (41) | same layout | same layout |
| Cell area, top, outside partitions and SRAMs | - | 3,630.3 um2 (38) | 3,697.2 um2 (41) | same layout | same layout |
| Router markers, top | none | 16 (38; 41, section 3) | none (41) | same layout | same layout |
| Spare-cell groups | - | none | 28 groups, 196 cells (41) | same layout | same layout |
| Skew over every tree, scan, SS / FF | 80 ps | 53.9 / 35.9 ps (35) | 82.2 / 43.1 ps, missed (41) | same trees | 82.2 / 43.1 ps, missed (41) |
| Boundary skew at the partitions, scan | 85 ps SS, 40 ps FF | 75.3 / 34.5 ps (37) | 77.6 / 37.7 ps (41) | 75.3 / 34.5 ps (39) | 77.6 / 37.7 ps (41) |
| Coverage, top, lines / branches | 90% | 100% / 99.6% (38) | 100% / 99.6% (41) | 100% / 99.6% (40) | 100% / 99.6% (41) |
| Mutants, top | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 (38) | 30 of 30, 20 of 20 (41) | 30 of 30, 20 of 20 (40) | 30 of 30, 20 of 20 (41) |
| Die area, partition / top | 6,300 / 38,600 um2 | 6,133 / 43,833 um2, top missed (33, 35) | 6,133 / 43,833 um2, top missed (41) | same layout | same layout |
| Top utilization placed / leg aspect | 52% / 4.5 to 5.5 | 42.6% / 3.98, missed (35) | 42.8% / 3.98, missed (41) | same layout | same layout |
| Cells, partition / top, synthesized | 30,400 / 21,700 | 15,214 / 10,853 (01, 35) | 15,214 / 10,891 (41) | same netlists | same netlists |

## Release

Release 1.3 is commit `cf7d7b6`. `make signoff` builds it: the partition
chain as released (release 1.0's partition and release 1.1's hold ECO on
it), the new top, the sign-off of both levels at both grades, one whole
sign-off at a time, beside the top's layout, the hand-off views and the
own checks (`scripts/signoff_all.sh`). On this machine class the
sign-offs alone take about four hours; release 1.3's `make signoff` was
not run whole from a clean clone, and run 41, section 8 gives what ran and
how. Earlier releases rebuild from their own commits with
`git checkout <commit> && make signoff` (1.2.1 `b6f72c9`, 1.2 `3b1a945`,
1.1 `193cc4b`, 1.0 `d97dfb1`); the release history is in the Yambol-DFI
Integration Notes, section 14 Releases.

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`: the bench,
coverage and mutants on the RTL, the bench at the DDR5-8800 grade, every
sign-off configuration read, the speed-grade setting on faulty copies, the
partition's flow through global placement with its equivalence proof, the
early sign-off of both levels and of the top at the grade, and the
floorplan checks with their bad-input tests. A clean clone of commit
`096c33b` passed it with an empty HOME and a bare PATH (16 passed,
0 failed, 1,735 s).

| Command | Result |
|---|---|
| `make signoff` | release 1.3: every layout, both grades' sign-off, the hand-off views, the own checks and the IR analyses with the SRAM clock gates held open |
| `make gds DESIGN=dfi_subchannel_eco`, `make gds-top` | the ECO partition and release 1.3's top |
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
