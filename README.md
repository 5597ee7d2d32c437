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

![Routed top dfi_gearbox: the strip with the SRAMs and top logic above the four partitions, the notch at the south-east](runs/layout_dfi_gearbox_eco.png)

**Status: release 1.2, not signed off at the top.** The partition gives
SIGNOFF PASS at DDR5-8000. The top is SIGNOFF OPEN at both grades on the
die-area goal (43,833 um2 against 38,600), which three floorplans missed.
At DDR5-8800 every timing, layout and constraint check of the sign-off
command passes at both levels on release 1.1's layout, with no ECO. The
locked bench fails there on its own clock rounding: given 909 ps it runs
its clocks at 908 ps while its checker counts 909. The bench-driven checks
(bench, gate simulation, coverage, mutants, power, IR, the throughput
goals) therefore stand open at the grade, as does the top's check of the
partition's verdict, and they run again at 908 ps, where all of them pass.
Every open item is in `signoff/pending` with its figure and cause.

## Targets and measured results

Figures are from the runs named, recorded in `runs/` (run 38 is the top
on release 1.1's partition, run 39 the DDR5-8800 grade, both on commit
`193cc4b`'s layouts). Slacks are worst over modes and corners unless a
corner is named. Figures that rest on the SRAM's typical-only timing view
are estimates.

| Target | Specification | DDR5-8000 | DDR5-8800 |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks (37) | SIGNOFF OPEN, bench-driven checks listed; 908 ps run: all 8 pass (39) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF OPEN on die area alone (38, clean clone) | SIGNOFF OPEN on die area and the bench-driven checks (39) |
| Setup at SS, partition / top | at least 0 | +327.1 / +175.4 ps (37 / 38) | +236.1 / +84.4 ps (39) |
| Hold, partition / top | at least 0 | +10.8 / +11.6 ps (37 / 38) | +10.8 / +11.6 ps (39) |
| Flat timing, four instances, setup SS / hold FF | at least 0 | +176.1 / +11.6 ps (38) | +85.1 / +11.6 ps (39) |
| Write and read throughput, HIGH, lowest subchannel | 320 Gb/s; 352 Gb/s at DDR5-8800 | 320 / 320 Gb/s (38) | 352.4 / 352.4 Gb/s at 908 ps (39) |
| Command and write-data latency, pipes at zero | equal, at most 10 cycles | equal, 9 + phase (bench, `cefddb4`) | the bench's latency checks pass at 908 ps (39) |
| Frequency switch HIGH-LOW-HIGH, SS delays | 20 ns, no loss | 16.375 / 14.375 ns (38) | 15.893 / 13.453 ns, bench at 908 ps (39) |
| Gating checks, five muxes, all modes, SS and FF | pass | 160 of 160, least 40.2 ps (38) | 160 of 160, least 40.2 ps (39) |
| Static IR drop, worst rail, partition / top | 0.8% / 1.2% | 0.12% / 1.11% (37 / 38) | 0.14% / 1.18% at 908 ps (39) |
| Power, partition / top, workload at TT | - | 7.64 / 214.2 mW (37 / 38) | 8.38 / 229.4 mW at 908 ps (39) |
| Clock skew per domain / insertion | 80 ps / 600 ps | 49.1 ps / 495 ps worst (27, 35) | same trees (39) |
| Boundary skew at the partitions, scan | 85 ps SS, 40 ps FF | 75.3 / 34.5 ps (37) | 75.3 / 34.5 ps (39) |
| Coverage, lines / branches | 90% | 100% / 99.6% (38) | 100% / 99.6% at 908 ps (39) |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 (38) | 30 of 30, 20 of 20 at 908 ps (39) |
| Die area, partition / top | 6,300 / 38,600 um2 | 6,133 / 43,833 um2, top missed (33, 35) | same layout |
| Top utilization / leg aspect | 52% / 4.5 to 5.5 | 42.6% / 3.98, missed (35) | same layout |
| Cells, partition / top | 30,400 / 21,700 | 15,214 / 10,853 synthesized (01, 35) | same netlists |
| Router markers, top | none | 15 at the notch ports, listed (38) | same layout |

## Releases

| Release | Commit | Content |
|---|---|---|
| 1.2 | `3b1a945` | the DDR5-8800 grade on release 1.1's layouts, both grades' sign-off configurations (run 39) |
| 1.1 | `193cc4b` | hold ECO on 1.0's routed partition, top on it (runs 37, 38) |
| 1.0 | `d97dfb1` | first full layout of both levels (runs 33, 35) |

Each release rebuilds from its own commit: `git checkout COMMIT && make
signoff`. Later commits than release 1.2's change documents only. A clean
clone of release 1.2's flow reproduced the sign-off, flat timing, gating and switch figures of both grades
(run 39, section 8). Release 1.2's `make signoff` rebuilds release 1.0's layouts,
applies release 1.1's ECOs, and signs off and checks them at both grades.
The history is in `runs/` and in the Yambol-DFI Integration Notes, section
14 Releases.

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`: the bench,
coverage and mutants on the RTL, the bench at the DDR5-8800 grade, every
sign-off configuration read, the speed-grade setting on faulty copies, the
partition's flow through global placement with its equivalence proof, the
early sign-off of both levels and of the top at the grade, and the
floorplan checks with their bad-input tests.

| Command | Result |
|---|---|
| `make signoff` | every layout, both grades' sign-off, the hand-off views and the own checks (11,605 s in a clean clone, run 39) |
| `make gds DESIGN=dfi_subchannel_eco`, `make gds-top TOP_LEVEL=dfi_gearbox_eco` | release 1.1's layouts |
| `make views DFI_GRADE=8800 VIEWS_PARTITION=dfi_subchannel_eco VIEWS_TOP=dfi_gearbox_eco` | the grade's constraints beside the default's |
| `signoff run signoff/dfi_gearbox_8800.toml` | the top's sign-off at DDR5-8800 |

`DFI_GRADE=8800` selects the grade for the views, flat timing, the gating
table and the timed switch. Layouts are always built at the default grade.
Stages save their databases under `build/`, which is not committed, and are
redone when the content of their inputs changes. `make signoff` reports a
count of failed steps. It fails while the two listed misses of the own
checks stand: the top's floorplan targets, and flat timing with the mode
files in scan.

## Tools

The project needs the machine's sign-off command, `signoff`. It is the
project's sign-off: only its SIGNOFF PASS counts as signed off. It also
needs OpenROAD, KLayout, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts. The synthesis, layout, simulation and equivalence
tools of the flow, with their versions, are listed in `tools/README.rst`.
The folders hold `rtl/`, `tb/` (locked), `model/`, `tests/`,
`constraints/`, `flow/`, `tools/`, `scripts/`, `signoff/`, `designs/`,
`doc/` (specification, interface, integration notes, review) and `runs/`.
