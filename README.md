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

**Status: release 1.2.1, not signed off at the top.** The partition gives
SIGNOFF PASS at both grades, DDR5-8000 and DDR5-8800. The top is SIGNOFF
OPEN at both grades on the die-area goal alone (43,833 um2 against
38,600), which three floorplans missed. The DDR5-8800 grade runs release
1.1's layouts with no ECO, and the bench runs its clocks at the grade's
909 ps. Every open item is in `signoff/pending` with its figure and cause.
The top's IR drop at DDR5-8800 passes the sign-off with 0.13 mV in hand
and exceeds its share when taken against 0.63 V (IR row below); the next
layout of the top carries that risk.

## Targets and measured results

Figures are from the runs named, recorded in `runs/` (run 38 is the top
on release 1.1's partition, run 39 the DDR5-8800 grade's timing and run
40 its sign-off with the bench at 909 ps, all on commit `193cc4b`'s
layouts; run 40's clean clone is of commit `b6f72c9`). Slacks are worst
over modes and corners unless a corner is named. Figures that rest on the SRAM's typical-only timing view are
estimates.

| Target | Specification | DDR5-8000 | DDR5-8800 |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks (37; 40 clean clone) | SIGNOFF PASS, 27 checks (40; 40 clean clone) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF OPEN on die area alone (38; 40 clean clone) | SIGNOFF OPEN on die area alone, 28 checks pass (40; 40 clean clone) |
| Setup at SS, partition / top | at least 0 | +327.1 / +175.4 ps (37 / 38) | +236.1 / +84.4 ps (40) |
| Hold, partition / top | at least 0 | +10.8 / +11.6 ps (37 / 38) | +10.8 / +11.6 ps (40) |
| Flat timing, four instances, setup SS / hold FF | at least 0 | +176.1 / +11.6 ps (38) | +85.1 / +11.6 ps (39; 40 clean clone) |
| Write and read throughput, HIGH, lowest subchannel | 320 Gb/s; 352 Gb/s at DDR5-8800 | 320 / 320 Gb/s (38) | 352.0 / 352.0 Gb/s (40) |
| Command and write-data latency, pipes at zero | equal, at most 10 cycles | equal, 9 + phase (bench, `cefddb4`) | the bench's latency checks pass at 909 ps (40) |
| Frequency switch HIGH-LOW-HIGH, SS delays | 20 ns, no loss | 16.625 / 14.375 ns at seed 1, 16.125 / 14.625 ns at seed 2 (40) | 16.267 / 13.590 ns (40) |
| Gating checks, five muxes, all modes, SS and FF | pass | 160 of 160, least 40.2 ps (38) | 160 of 160, least 40.2 ps (39; 40 clean clone) |
| Static IR drop, worst rail, partition / top, of 0.70 V | 0.8% / 1.2% | 0.12% / 1.11% (37 / 38) | 0.14% / 1.18% (40) |
| The same of 0.63 V; both levels added, worst rails | 0.8% / 1.2%; 2% | 0.14% / 1.23%; 1.37% (37 / 38) | 0.15% / 1.31%, over the top's share (risk); 1.46% (40) |
| Power, partition / top, workload at TT | - | 7.64 / 214.2 mW (37 / 38) | 8.37 / 229.2 mW (40) |
| Clock skew per domain / insertion | 80 ps / 600 ps | 49.1 ps / 495 ps worst (27, 35) | same trees (39) |
| Boundary skew at the partitions, scan | 85 ps SS, 40 ps FF | 75.3 / 34.5 ps (37) | 75.3 / 34.5 ps (39) |
| Coverage, top, lines / branches | 90% | 100% / 99.6% (38) | 100% / 99.6% (40) |
| Mutants, top | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 (38) | 30 of 30, 20 of 20 (40) |
| Die area, partition / top | 6,300 / 38,600 um2 | 6,133 / 43,833 um2, top missed (33, 35) | same layout |
| Top utilization / leg aspect | 52% / 4.5 to 5.5 | 42.6% / 3.98, missed (35) | same layout |
| Cells, partition / top | 30,400 / 21,700 | 15,214 / 10,853 synthesized (01, 35) | same netlists |
| Router markers, top | none | 15 at the notch ports, listed (38) | same layout |

## Release

Release 1.2.1 is commit `b6f72c9`. It rebuilds from that commit with
`git checkout b6f72c9 && make signoff`, which builds release 1.0's
layouts, applies release 1.1's ECOs, and signs off and checks them at both
grades. Later commits change documents and run records only. The release
history is in the Yambol-DFI Integration Notes, section 14 Releases.

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`: the bench,
coverage and mutants on the RTL, the bench at the DDR5-8800 grade, every
sign-off configuration read, the speed-grade setting on faulty copies, the
partition's flow through global placement with its equivalence proof, the
early sign-off of both levels and of the top at the grade, and the
floorplan checks with their bad-input tests.

| Command | Result |
|---|---|
| `make signoff` | every layout, both grades' sign-off, the hand-off views and the own checks (11,605 s in a clean clone, run 39; run 40 gives the steps of release 1.2.1's clean clone) |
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
The sign-off compares the specification's fixed bench parts with fixed
copies (`signoff lock`): the bench's reference package, DFI controller,
scoreboard, PHY responder, ring master, protocol checker and case player
(`tb/dfi_ref_pkg.sv`, `tb/dfi_controller.sv`, `tb/dfi_scoreboard.sv`,
`tb/phy_responder.sv`, `tb/ring_master.sv`, `tb/dfi_protocol_checker.sv`,
`tb/case_player.sv`), the 22 directed-case files in `tests/cases/` and both
levels' limits files. The bench's top, `tb/dfi_gearbox_tb.sv`, with its
clock generation, clock check and test sequences, is the project's own.
The folders hold `rtl/`, `tb/`, `model/`, `tests/`,
`constraints/`, `flow/`, `tools/`, `scripts/`, `signoff/`, `designs/`,
`doc/` (specification, interface, integration notes, review) and `runs/`.
