==============================================================
Runs 30 and 31: scan_clk in step over every tree, third outline
==============================================================

Run 29 left ``scan_clk`` reaching the trees 675 to 756 ps after its port,
with the sinks of all trees 123 ps apart by flat timing, and the capture
setting missing hold by 67 ps inside ``u_subchannel3``. The project's
``scripts/clock_segments.tcl`` expanded the clock path of the earliest and
latest register of every tree in run 29's flat session (``scan``, SS). The
segments of the three latest routes are given below (ps).

================================= ============ ============ ============
Segment                           DFI, to      PHY 0, to    Ring, to a
                                  ``u_sub-     ``u_sub-     top register
                                  channel3``   channel0``
================================= ============ ============ ============
Port and scan root                45           45           45
Scan feed to the test mux         86 (223 um)  0            159 (413 um)
Padding on the scan branch        174          198          0
Test mux (AO22)                   41           49           40
Trunk to the tap                  111          160          161
Tap padding                       61           0            25
Leaf tree to the pin or register  49           57           240
Partition tree                    189          162          (none)
Total                             755          670          675
================================= ============ ============ ============

The ring mux stood at the west end beside the ring ports, so its scan feed
ran 413 um west and its trunk ran back east to the taps. Every other scan
branch was padded to the ring tree's mean, which put 174 to 198 ps of
delay cells ahead of the DFI and PHY muxes, and the DFI taps were padded
against the top's registers, which made ``u_subchannel3``'s DFI pin 61 ps
later than its PHY pin.

1 Changes
=========

Run 30 moved ``ring_clk`` beside the DFI clocks above the middle of the
leg, so that the ring test mux stands by the DFI test mux, and moved
``scan_clk`` to the notch's inner corner with the eight PHY clocks. One
scan trunk then runs from the notch corner to both muxes (203 um), and the
PHY muxes take ``scan_clk`` from the root cell beside the port. The PHY
band went from ten rows to seven and the strip from 45 to 36 um, as the
third outline attempt (section 3). Run 30's flat timing still failed in
``scan`` (hold -51.3 ps at SS, skew over every tree 109.4 ps, DFI
insertion 601.3 ps), because the partitions' pins hung inside the leaf
trees that the tap padding had tuned to the top's registers.

Run 31 (commit ``a07e9c8``) keeps the partitions' clock pins off the leaf
trees and joins each to its tap once the trees stand. The partition's
abstract step now writes the latency from each clock port to its
registers (``dfi_subchannel_latency_ss.txt``: DFI 184.3 to 189.7 ps, PHY
157.6 to 179.3 ps, ring 178.6 to 184.7 ps). A partition pin then counts
as the window of its arrival plus that latency. Each pin is brought into
line with its tap's other sinks (delay cells on the pin, or on the rest
where the pin is late, and on the PHY trees only on the rest, whose pins
the port windows place), then the taps of each trunk, then, on the scan
branch alone, the six trees, each by the middle of its window.

2 Results
=========

The figures of the three runs are given below. Flat figures come from
``scripts/flat_timing.sh`` with the clock budget, on the routed netlists
and extracted parasitics of both levels.

================================= ============ ============ ============
Figure                            Run 29       Run 30       Run 31
================================= ============ ============ ============
scan_clk insertion, SS            675 to 756   551 to 601   476 to 510
Skew over every tree, scan, SS    123.0        109.4        70.0
Flat hold, scan, SS               -67.0        -51.3        +11.2
Flat hold, scan, FF               -60.8        -47.0        -6.3
Flat hold, high and low, FF       +3.6, +3.1   -2.5, -3.0   (not run)
Hold cells (top repair)           20,200       11,425       9,130
Global route overflow             0            0            0
Die (bounding box)                48,041 um2   43,833 um2   43,833 um2
================================= ============ ============ ============

The hold cells of run 31 are counted by cause with
``scripts/hold_cells.py``: 5,685 pad the DFI input ports' registers
(``push_data``, ``address``), 1,569 the PHY read data into the partitions,
828 the SRAM inputs, 303 the PHY outputs of subchannel 3 and the rest are
ring and scan inputs. In run 29 the PHY outputs alone took 4,736 and the
DFI outputs 2,899, padding against a mean arrival over trees that stood
far apart in the scan mode.

Run 31's flat sessions of ``high``, ``low`` and the capture setting at
FF were stopped unfinished, once the partition of run 32 had replaced the
netlist that they read. Its other flat misses lie inside the partitions. In ``scan`` at
FF, ``u_subchannel3``'s DFI flops arrive 7 ps after its PHY flops (286.5
to 290.1 against 277.1 to 285.3 ps), while at SS the PHY flops are the
later, because the PHY branch is padded with delay cells and the DFI
branch is mostly long wire, whose delays scale differently between the
corners. That leaves -6.3 ps on ``u_cmd_crossing.u_alive_sync.stage[0]``.
In ``high`` and ``low`` at FF, run 30 missed by -2.5 and -3.0 ps on the
PHY read data into ``u_subchannel0``'s read aligner, which the partition's
views show a few ps better than flat timing does. Run 32 raises the partition's
hold margin to 20 ps for both.

3 Outline
=========

Two attempts had missed the top's 52% and the 5:1 leg: SRAMs turned R90
(run 03, pin access) and upright SRAMs in a 30 um strip (run 21, 10,568
gcell edges over, with 20,000 hold cells in the strip and band). The third
attempt sized the strip from the routed demand once the scan trees no
longer asked for that padding: 36 um, the upright SRAMs' 28 um with a
1 um gap below and the trunk rows above. Global routing took it with no
overflow (14.4% of the tracks used, 123% at the tightest gcell, 1% of the
die above 100%), and the die shrank from 48,041 to 43,833 um2, the leg
aspect rising from 3.63 to 3.98 and the placed utilization from 34.3% to
42.7%. With upright SRAMs no strip reaches the locked 38,600 um2: the
partitions' 6,133 um2 each, the 2.97 um band and 28 um SRAMs under a
432.9 um wide die give at least 40,300 um2 even with a strip no taller
than the SRAMs. The goal, the 52% and the 5:1 leg stay open with these
figures.
