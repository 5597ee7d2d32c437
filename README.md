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

**Status: signed off, with own-check misses listed.** Both levels give
SIGNOFF PASS: the partition `dfi_subchannel` in run 27 and the top
`dfi_gearbox` in run 29, a whole run with `--record` at commit `784219c`.
The project's own checks still miss some targets, each in
`signoff/pending` with its figure and cause: flat timing across the
hierarchy fails hold in the scan and capture settings, the scan clock's
insertion exceeds its budget, and the top's
floorplan misses its utilization, aspect, SRAM orientation and pin-edge
targets, because the SRAMs could not be turned (run 03) and the strip had
to grow for routing (run 21). The sign-off command judged DRC on 106 of
the top's 528 windows, as it draws them. RTL freeze is declared at commit
`84d6714`; later RTL changes need a reason from a report, a review or a
failing test.

## Targets and measured results

Each figure names the run (a record in `runs/`) and the commit that made
it. Figures that rest on the SRAM's typical-only timing view are
estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks | 27, `8edbf5c` |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks (DRC on 106 of 528 windows) | 29, `784219c` |
| Write throughput, HIGH, lowest subchannel | at least 320 Gb/s | 320 Gb/s | 29, `784219c` |
| Read throughput, HIGH, lowest subchannel | at least 320 Gb/s | 320 Gb/s | 29, `784219c` |
| Command and write-data latency, pipes at zero | equal, at most 10 PHY cycles | equal, 9 + phase (8.1 to 9.0 from the capturing edge) | bench, every write, `cefddb4` |
| Frequency switch, each subchannel | at most 16 slow cycles (20 ns) | 14.6 to 15.4 ns on RTL; 8.0 to 16.1 ns on the synthesized and clock-tree netlists | bench `test=freq_switch`, `cefddb4`; netlist run, `1312141` |
| Setup slack at SS, partition | at least 0 | +337.5 ps | 27, `8edbf5c` |
| Hold slack at FF, partition | at least 0 | +9.5 ps | 27, `8edbf5c` |
| Setup slack at SS, top (partitions by their views) | at least 0 | +160.0 ps (sign-off) | 29, `784219c` |
| Hold slack at FF, top | at least 0 | +11.8 ps (sign-off, scan at `phy2_rddata`); flat across the hierarchy +3.6 ps (high), +3.1 ps (low), -60.8 ps (scan) | 29, `784219c` |
| Clock skew per domain | at most 80 ps | 49.1 ps (partition, flow report); top trees at most 28.6 ps (ring 15.2 ps); `scan_clk` 374.1 ps over all trees | 27; 29 |
| Insertion delay, port to sink | at most 600 ps | 196.1 ps (partition); 489.0 to 560.5 ps (top, high); 675 to 756 ps (`scan_clk`) | 27; 29 |
| Static IR drop | 0.8% partition, 1.2% top | 0.12% (partition); 1.11% VDD, 1.04% VSS (top) | 27; 29, `784219c` |
| Partition cells | at most 30,400 (twice the synthesized count) | 15,214 synthesized at `RD_FIFO_DEPTH` 6 | 01, 10 |
| Top's own cells | at most 21,700 (twice the synthesized count) | 10,849 synthesized, 45,365 placed and repaired | 29 |
| Partition starting utilization | 54% | 54.0% (cells with scan flops over the core) | 09, `539c8c8` |
| Top starting utilization | 52% | 29.0% at the floorplan, 34.3% placed (upright SRAMs, 45 um strip) | 28, floorplan check, `1145b25` |
| Long leg aspect | about 5:1 | 3.63:1 | 28, floorplan check, `1145b25` |
| Channels between partitions | at most 12 um | 2.61 um | 28, floorplan check, `1145b25` |
| SLVT share | at most 35% of cells | 0.1% (partition), 5 cells (top) | 27; 29 |
| Coverage, lines and branches | at least 90% | 100%, 99.0% (partition); 99.4%, 98.5% (top) | 27; 29 |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 in each level's draw | 27; 29 |
| Clock-gating checks, five muxes | pass in every mode at SS and FF | all 20 positive in every mode and corner, flat on the routed levels | 29, flat script, `784219c` |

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
| `make signoff` | every level rebuilt to GDS, the sign-off command on each, and the project's own checks |

`make signoff` ends with a count of passed and failed steps, and it fails
while the top's floorplan check and the flat timing of the scan and
capture settings miss the targets listed in `signoff/pending`.

Stages save their databases under `build/`, and a stage is redone only
when the content of its inputs changes. `build/` is not committed; the
flow needs `FLOW_HOME` to point at OpenROAD-flow-scripts' `flow` folder.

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
