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

**Status: the partition is signed off; the top is not.** The partition
`dfi_subchannel` gives SIGNOFF PASS (run 33, 27 checks, recorded at
commit `3484eb3`). The top `dfi_gearbox` passes every check of the
sign-off command but one goal: its die is 43,833 um2 against the locked
38,600 um2 (run 35), so its verdict is SIGNOFF OPEN with that row in
`signoff/pending`, and it is not signed off. Three floorplan attempts
missed the die area, the 52% utilization and the 5:1 leg, because the
SRAMs can only stand upright (run 03) and set the strip's height (runs 21
and 30). The project's own checks still miss hold in the scan and capture
settings at FF by 15.9 ps inside `u_subchannel3` (run 35), and the top's
floorplan check misses its utilization and aspect; every other own check
passes. Every miss stands in `signoff/pending` with its figure and
cause. RTL freeze is declared at commit `84d6714`; later RTL changes need
a reason from a report, a review or a failing test.

## Release 1.0

Release 1.0 is commit `d97dfb1`. A clean clone of it, built with
`make signoff` alone, rebuilt both levels from the RTL to GDS and the
hand-off views, ran the sign-off command on each and the project's own
checks, and gave the figures of runs 33 and 35 unchanged: the partition
SIGNOFF PASS (27 checks) and the top SIGNOFF OPEN (28 checks pass, the
die-area goal open, its 18 recorded figures within their bounds). The run
ended with 11 steps passed and 2 failed (about 128 minutes), the failures being the top's floorplan check
(utilization and aspect) and the flat timing of the scan and capture
settings at FF, both listed in `signoff/pending`.

`signoff run --release` gives SIGNOFF PASS for the partition (28 checks,
`runs/signoff/dfi_subchannel_release.txt`) and SIGNOFF FAIL for the top
(`runs/signoff/dfi_gearbox_release.txt`), whose only failing check is the
die-area goal, since a release allows no open item.

The commits after `d97dfb1` change documents and run records, and cut the
top abstract's base-layer and upper-layer shapes to the die's outline so
that the notch stays free (`scripts/abstract_lef.py`). That changes the
top's LEF view alone, which was rebuilt and read back in run 36; no layout
and no input of the sign-off command changed.

## Targets and measured results

Each figure names the run (a record in `runs/`) and the commit that made
it. Figures that rest on the SRAM's typical-only timing view are
estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks | 33, `3484eb3` |
| Sign-off, top | SIGNOFF PASS | SIGNOFF OPEN: every check passes but the die-area goal | 35, `4dd7293` |
| Die area, partition | at most 6,300 um2 | 6,133 um2 | 33, `3484eb3` |
| Die area, top (bounding box with the notch) | at most 38,600 um2 | 43,833 um2 (miss, three attempts) | 35, `4dd7293` |
| Write throughput, HIGH, lowest subchannel | at least 320 Gb/s | 320 Gb/s | 35, `4dd7293` |
| Read throughput, HIGH, lowest subchannel | at least 320 Gb/s | 320 Gb/s | 35, `4dd7293` |
| Command and write-data latency, pipes at zero | equal, at most 10 PHY cycles | equal, 9 + phase (8.1 to 9.0 from the capturing edge) | bench, every write, `cefddb4` |
| Frequency switch, each subchannel | at most 16 slow cycles (20 ns) | 16.4 ns (HIGH to LOW), 14.4 ns (LOW to HIGH) on the routed netlists with SS delays, no beat or credit lost | 35, `scripts/sim_timed_switch.sh`, `d97dfb1` |
| Setup slack at SS, partition | at least 0 | +327.1 ps | 33, `3484eb3` |
| Hold slack at FF, partition | at least 0 | +18.9 ps | 33, `3484eb3` |
| Setup slack at SS, top (partitions by their views) | at least 0 | +175.3 ps (sign-off); +175.6 ps in run 34, against +160.0 ps in run 29 before the capture setting joined the repair | 35, `4dd7293`; 34; 29 |
| Hold slack at FF, top | at least 0 | +11.6 ps (sign-off); flat across the hierarchy +11.6 ps in `high` and `low`, -15.9 ps in `scan` and the capture setting (listed) | 35, `4dd7293` |
| Clock skew per domain | at most 80 ps | partition 49.1 ps; top trees in `high` 13.3 ps (DFI) and 18.2 ps (ring) at SS; `scan_clk` over every sink of every tree 53.9 ps at SS | 27; 35 |
| Insertion delay, port to sink | at most 600 ps | partition 196.1 ps; `scan_clk` 470 to 495 ps; top trees in `high` 385 to 483 ps at SS | 27; 35 |
| Static IR drop | 0.8% partition, 1.2% top | 0.11% VDD, 0.12% VSS (partition); 1.11% VDD, 1.04% VSS (top) | 33; 35 |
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
| Coverage, lines and branches | at least 90% | 100%, 99.0% (partition); 100%, 99.6% (top) | 33; 35 |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 (the survivor equivalent at the ports, run 33) and 20 of 20 (partition); 30 of 30 and 20 of 20 (top) (top) | 33; 35 |
| Clock-gating checks, five muxes | pass in every mode at SS and FF | all 160 positive (five muxes, both enables, setup and hold, four settings, SS and FF); least hold 40.2 ps at FF | 35, `scripts/gating_checks.sh` |

## Building and testing

The test command is `make test`. It runs the bench, coverage and mutants
on the RTL through the sign-off command, the partition's flow through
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
| `make signoff` | every level rebuilt to GDS, the sign-off command on each, the project's own checks and the hand-off views |

`make signoff` ends with a count of passed and failed steps. It fails
while the top's floorplan check misses the utilization and aspect targets
and the flat timing of the scan and capture settings misses hold at FF,
both listed in `signoff/pending`. The top's sign-off step ends with
SIGNOFF OPEN, which the command reports with exit code 0 but which is not
a sign-off.

Stages save their databases under `build/`, and a stage is redone only
when the content of its inputs changes. `build/` is not committed; the
flow needs `FLOW_HOME` to point at OpenROAD-flow-scripts' `flow` folder.

## Hand-off views

`make views` writes the views of `dfi_subchannel` and `dfi_gearbox` into
`build/views/<level>/`, which is never committed. It builds both levels to
GDS first, so a clean checkout is built on the way. `make views-check`
reads every view back, in the router and in the timer (run 36).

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
