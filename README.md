# Yambol-DFI

Yambol-DFI is a DDR5 DFI gearbox and command-slot scheduler for four PHY
subchannels, built in ASAP7 and closed at 1.0 GHz at SS (0.63 V, 100 C)
with 5% OCV, in three modes: `high` (DDR5-8000, DFI 1:4), `low`
(DDR5-3200, DFI 1:2) and `scan`. The top level, `dfi_gearbox`, holds the
DFI port registers, four write FIFOs of five 64x64 SRAMs each, five
glitch-free clock muxes, the frequency-change sequencer and the ring
decoder, and places the hardened partition `dfi_subchannel` four times.
Each partition maps DFI phases onto DRAM-clock slots with chip-select
placement and CA parity, delays write enables and read valids per rank,
and shifts each byte lane by its leveling offset on write and read.

![Routed top dfi_gearbox: the strip with the SRAMs and top logic above the four partitions, the notch at the south-east](runs/layout_dfi_gearbox.png)

**Status: release 1.1 (see below).** Release 1.1 closes the scan and
capture settings across the hierarchy by a hold ECO on release 1.0's
routed partition, against a stated budget for the skew between each
partition's clock pins in scan (Yambol-DFI Specification, section 14
Clock Trees, Scan and Clock Gating). The ECO partition is signed off
(SIGNOFF PASS, run 37). The top on the ECO partition, whose placement and
routing stay those of release 1.0, passes every check of the sign-off
command but one goal: its die is 43,833 um2 against the locked 38,600 um2,
so its verdict is SIGNOFF OPEN with that row in `signoff/pending`, and it
is not signed off (run 38). Three floorplan attempts missed the die area,
the 52% utilization and the 5:1 leg, because the SRAMs can only stand
upright (run 03) and set the strip's height (runs 21 and 30). Flat timing
across the hierarchy passes every mode at SS and FF on the ECO netlists
with the top's hand-off constraints (run 38). The router still leaves 15
markers where the notch ports abut the die's notch, which cannot go
without moving the pins, and flat timing with the top's mode files,
resolved on the flat netlist, misses hold by 2.1 ps on the scan-mode DFI
inputs, as it did on release 1.0 (run 38). Every miss stands in
`signoff/pending` with its figure and cause. RTL freeze is
declared at commit `84d6714`; later RTL changes need a reason from a
report, a review or a failing test.

## Release 1.1

Release 1.1 is commit `193cc4b`. `make signoff` rebuilds release 1.0's
layouts from the RTL, applies the partition's hold ECO
(`make ... DESIGN=dfi_subchannel_eco`) and the top's ECO on the ECO
partition's views (`make ... TOP_LEVEL=dfi_gearbox_eco`), runs the
sign-off command on `signoff/dfi_subchannel_eco.toml` and
`signoff/dfi_gearbox_eco.toml`, writes and reads back the ECO levels'
hand-off views, and runs the project's own checks on the ECO netlists.
A clean clone of it, built with `make signoff` alone (about 112 minutes),
gave the figures of runs 37 and 38 unchanged: the ECO partition SIGNOFF
PASS (28 checks) and the top SIGNOFF OPEN (29 checks pass, the die-area
goal open), with 15 steps passed and 2 failed, the failures being the
top's floorplan check (utilization and aspect) and flat timing with the
top's mode files, both listed in `signoff/pending` (run 38, section 6).

The partition's ECO locks every start cell and adds 1,060 hold buffers
(747 BUFx2, 313 BUFx4) on the paths between its three clock trees, in
free sites, with 254 cells sized in place and no cell moved or removed.
Its scan and capture constraints give each clock port a clock of its own
and add the boundary budget (85 ps at SS, 55 ps at TT, 40 ps at FF) as
hold uncertainty between them. The top's ECO adds no cell; it takes the
ECO partition's GDS, abstract and timing views. Both configurations hold
a frozen table against release 1.0's routed layouts.

`signoff run --release` gives SIGNOFF PASS for the ECO partition (29
checks, its recorded figures compared,
`runs/signoff/dfi_subchannel_eco_release.txt`) and SIGNOFF FAIL for the
top on the die-area goal alone (30 checks pass,
`runs/signoff/dfi_gearbox_eco_release.txt`).

## Release 1.0

Release 1.0 is commit `d97dfb1`, and the released flow still rebuilds it:
`make gds abstract timing-final image DESIGN=dfi_subchannel` and
`make gds-top timing-final-top image-top abstract-top` give release 1.0's
layouts, and `signoff/dfi_subchannel.toml` and `signoff/dfi_gearbox.toml`
sign them off. A clean clone of `d97dfb1`, built with its `make signoff`
alone, gave the figures of runs 33 and 35 unchanged: the partition
SIGNOFF PASS (27 checks) and the top SIGNOFF OPEN (28 checks pass, the
die-area goal open). Its flat timing missed hold at FF in the scan and
capture settings by 15.9 ps inside `u_subchannel3`, which release 1.1
closes. `signoff run --release` gave SIGNOFF PASS for the partition (28
checks, `runs/signoff/dfi_subchannel_release.txt`) and SIGNOFF FAIL for
the top on the die-area goal alone
(`runs/signoff/dfi_gearbox_release.txt`).

## Targets and measured results

Each figure names the run (a record in `runs/`) and the commit that made
it. Figures that rest on the SRAM's typical-only timing view are
estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | ECO partition: SIGNOFF PASS, 28 checks (release 1.0: SIGNOFF PASS, 27 checks, run 33) | 37, recorded at `af481ba` |
| Sign-off, top | SIGNOFF PASS | top on the ECO partition: SIGNOFF OPEN, 29 checks pass and the die-area goal is open, so not signed off (release 1.0: the same, run 35) | 38, recorded at `425cddd` |
| Die area, partition | at most 6,300 um2 | 6,133 um2 | 33, `3484eb3` |
| Die area, top (bounding box with the notch) | at most 38,600 um2 | 43,833 um2 (miss, three attempts) | 35, `4dd7293` |
| Write throughput, HIGH, lowest subchannel | at least 320 Gb/s | 320 Gb/s | 35, `4dd7293` |
| Read throughput, HIGH, lowest subchannel | at least 320 Gb/s | 320 Gb/s | 35, `4dd7293` |
| Command and write-data latency, pipes at zero | equal, at most 10 PHY cycles | equal, 9 + phase (8.1 to 9.0 from the capturing edge) | bench, every write, `cefddb4` |
| Frequency switch, each subchannel | at most 16 slow cycles (20 ns) | 16.4 ns (HIGH to LOW), 14.4 ns (LOW to HIGH) on the routed ECO netlists with SS delays, no beat or credit lost, as on release 1.0 | 38, `scripts/sim_timed_switch.sh`, `5e332ed`; 35 |
| Setup slack at SS, partition | at least 0 | +327.1 ps (ECO, as release 1.0) | 37, `af481ba`; 33 |
| Hold slack, partition | at least 0 | +10.8 ps (ECO, sign-off's worst over every mode and corner; release 1.0: +18.9 ps without the boundary budget) | 37, `af481ba`; 33 |
| Setup slack at SS, top (partitions by their views) | at least 0 | +175.4 ps (sign-off on the ECO partition; release 1.0 +175.3 ps, against +160.0 ps in run 29 before the capture setting joined the repair) | 38, `425cddd`; 35; 29 |
| Hold slack at FF, top | at least 0 | +11.6 ps (sign-off, as release 1.0); flat across the hierarchy on the ECO netlists, with the top's hand-off constraints, +11.6 ps in every mode at FF and at least +41.4 ps at SS (release 1.0: -15.9 ps in `scan` and capture at FF); with the mode files resolved on the flat netlist, the scan-mode DFI inputs read 2.1 ps short at FF on both releases (run 38) | 38, `5e332ed`; 35 |
| Boundary skew at each partition's clock pins, scan and capture | within the partition's budget: 85 ps SS, 55 ps TT, 40 ps FF | 75.3 ps SS, 48.9 ps TT, 34.5 ps FF (effective, worst pair) | 37, `2901a20` (TT `2e39572`) |
| Partition ECO, start cells | none moved or removed | 0 moved, 0 removed, 254 sized in place; 1,060 hold buffers added, 1,721 nets rerouted | 37, `af481ba` |
| Router markers, top | none | 15 at the notch ports (listed) | 38, `5e332ed` |
| Clock skew per domain | at most 80 ps | partition 49.1 ps; top trees in `high` 13.3 ps (DFI) and 18.2 ps (ring) at SS; `scan_clk` over every sink of every tree 53.9 ps at SS | 27; 35 |
| Insertion delay, port to sink | at most 600 ps | partition 196.1 ps; `scan_clk` 470 to 495 ps; top trees in `high` 385 to 483 ps at SS | 27; 35 |
| Static IR drop | 0.8% partition, 1.2% top | 0.11% VDD, 0.12% VSS (ECO partition); 1.11% VDD, 1.04% VSS (top on it), as in release 1.0 | 37; 38 |
| Partition cells | at most 30,400 (twice the synthesized count) | 15,214 synthesized at `RD_FIFO_DEPTH` 6 | 01, 33 |
| Top's own cells | at most 21,700 (twice the synthesized count) | 10,853 synthesized | 35 |
| Top hold cells | brought down at their cause | 8,085 after the tree, from 20,200 in run 29: 5,689 at the DFI input registers, 1,045 at SRAM inputs, 668 at the partitions' PHY inputs, the rest ring and scan inputs (`scripts/hold_cells.py`) | 35; 29 |
| Partition starting utilization | 54% | 54.0% (cells with scan flops over the core) | 09, `539c8c8` |
| Top starting utilization | 52% | 36.0% at the floorplan, 42.6% placed (miss, three attempts) | 35, floorplan check |
| Long leg aspect | about 5:1 (4.5 to 5.5) | 3.98:1 (miss, three attempts) | 35, floorplan check |
| Partitions above the south edge | at most 3.0 um | 2.97 um | 35, floorplan check |
| Clock and scan ports | at the notch's inner corner; scan ports at their chains | nine clock ports within 6.9 um of the corner; each partition's scan ports within 2 um of its scan pins | 35, floorplan check |
| Channels between partitions | at most 12 um | 2.61 um | 35, floorplan check |
| SLVT share | at most 35% of cells | 0.1% (partition), 1 cell (top) | 33; 35 |
| Coverage, lines and branches | at least 90% | 100%, 99.0% (partition); 100%, 99.6% (top) | 37; 38 |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 (the survivor equivalent at the ports, run 33) and 20 of 20 (partition); 30 of 30 and 20 of 20 (top) | 37; 38 |
| Clock-gating checks, five muxes | pass in every mode at SS and FF | all 160 positive (five muxes, both enables, setup and hold, four settings, SS and FF); least hold 40.2 ps at FF, on the ECO netlists as on release 1.0 | 38, `5e332ed`; 35 |

## Building and testing

The test command is `make test`. It runs the bench, coverage and mutants
on the RTL through the sign-off command, reads every sign-off
configuration (release 1.0's and the ECOs'), the partition's flow through
global placement with its equivalence proof, the early sign-off of both
levels, the floorplan and scan check with its bad-input test, and the
top's floorplan on the partition's abstract and on a copy with a pin moved
onto a PHY band supply stub, which must stop it. CI runs `.ci/run`, which
calls it.

| Command | Result |
|---|---|
| `make test` | the CI suite above |
| `make synth`, `make place`, `make route`, `make gds`, `make abstract` | one stage of the partition |
| `make synth-top`, `make place-top`, `make route-top`, `make gds-top` | one stage of the top |
| `make abstract-top` | the top's LEF and its Liberty views at SS, TT and FF |
| `make views`, `make views-check` | the hand-off views of both levels, and their read-back |
| `make route DESIGN=dfi_subchannel_eco`, `make timing-start DESIGN=dfi_subchannel_eco` | the partition's hold ECO on release 1.0's routed partition, and the start timed under the ECO's constraints |
| `make gds-top TOP_LEVEL=dfi_gearbox_eco` (and the other top steps) | the top's ECO on the ECO partition's views |
| `make signoff` | release 1.0's layouts, both ECOs, the sign-off command on both ECO configurations, the ECO levels' hand-off views and the project's own checks on the ECO netlists |

`make signoff` ends with a count of passed and failed steps. It fails
while the top's floorplan check misses the utilization and aspect targets,
and while flat timing with the top's mode files misses hold on the
scan-mode DFI inputs, both listed in `signoff/pending`. The top's sign-off step ends with SIGNOFF
OPEN, which the command reports with exit code 0 but which is not a
sign-off.

Stages save their databases under `build/`, and a stage is redone only
when the content of its inputs changes. `build/` is not committed; the
flow needs `FLOW_HOME` to point at OpenROAD-flow-scripts' `flow` folder.

## Hand-off views

`make views` writes the views of `dfi_subchannel` and `dfi_gearbox` into
`build/views/<level>/`, which is never committed. It builds both levels to
GDS first, so a clean checkout is built on the way. `make views-check`
reads every view back, in the router and in the timer (run 36). Release
1.1's views are those of the ECO levels, with
`VIEWS_PARTITION=dfi_subchannel_eco VIEWS_TOP=dfi_gearbox_eco` (run 38).

| View | File |
|---|---|
| Layout | `<level>.gds` |
| Abstract | `<level>.lef` |
| Timing views at SS, TT and FF | `<level>_ss.lib`, `<level>_tt.lib`, `<level>_ff.lib` |
| Routed netlist | `<level>.v` |
| Parasitics, the kit's only extraction corner | `<level>.spef` |
| Constraints of `high`, `low`, `scan` and `capture`, at SS and at FF | `<level>_<mode>_ss.sdc`, `<level>_<mode>_ff.sdc` |
| Commit, extraction rules and checksums | `manifest.txt` |

The kit's extraction rules hold one corner, so each level has one SPEF and
no separate slow (max RC) or fast (min RC) one. The top's Liberty views
carry the SRAM's typical-only arcs and are estimates.

## Tools

The project needs the machine's sign-off command, `signoff`, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off. It also
needs OpenROAD, KLayout, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts. The synthesis, layout, simulation and equivalence
tools that the flow calls, with their versions and the step that each
runs, are listed in `tools/README.rst`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the SRAM model |
| `tb/`, `model/`, `tests/` | testbench, reference model, directed cases and the own checks' benches |
| `constraints/` | SDC by level and mode |
| `flow/`, `tools/` | layout scripts and settings, and the tool recipes |
| `scripts/` | the project's own checks and the CI and sign-off drivers |
| `signoff/`, `design.json`, `designs/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records, sign-off excerpts and layout pictures |
