==========================================
Run 02: partition placed at SS
==========================================

The partition was placed on its floorplan at commit ``1da9d7f``, with scan
flops swapped in after the floorplan, eight chains stitched by location
after global placement, the RTL's clock gates, 5% OCV and the
specification's uncertainty. Timing uses ideal clocks, because no tree is
built yet, and each mode is read in a session of its own.

The floorplan is sized from the synthesized area at the starting
utilization of 54%. The figures below come from the flow's floorplan and
placement reports.

=========================== ========================
Figure                      Value
=========================== ========================
Core                        89.856 x 55.890 um
Die                         92.016 x 58.050 um
Synthesized cell area       2,711.4 um2 (54.0%)
With scan flops and taps    3,153 um2 (62.8%)
After placement             66.7%
Placed cells                17,389
SLVT share                  8.9%
Static drop (placed, SS)    0.31% of the 0.8% share
=========================== ========================

Setup slack per mode is given below. No path misses, and the worst in
every mode lies well inside the 50 ps margin that the placement stage
allows.

===== ========= =========
Mode  WNS (ps)  TNS (ps)
===== ========= =========
high  +327.4    0
low   +540.2    0
scan  +350.2    0
===== ========= =========

The eight chains keep to one clock tree each: one on the DFI clock (752
flops), six on the PHY clock (796 or 797 flops) and one on the ring clock
(224 flops), so no lockup latch was needed.

The core is smaller than the plan's first estimate (111 x 69 um) because
the partition has about 57% of the planned cells (run 01). Scan flops and
taps raise the utilization from 54% to 63% before placement, which leaves
less room for repair and the clock tree than the plan assumed. Hold,
the clock tree and routing were not run in this stage.
