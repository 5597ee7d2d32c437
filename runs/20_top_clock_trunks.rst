==========================================
Run 20: top clock trunks and leaf trees
==========================================

The clock trees of the top were built by ``make cts-top`` on the placed
top, with the partition's routed abstract and all three modes at SS and FF
in one session. The first builds stood on the 30.24 um strip, the last on
the 45 um strip of run 21. Figures are on placement estimates.

1 Structure
===========

The DFI mux drives a root cell above it, which splits west and east to a
cell midway between each pair of partitions, each feeding two taps. Each
PHY mux drives its own trunk west to its partition's tap. The ring mux
drives a cell at the middle of the taps, which feeds four ring taps. The
scan clock runs from the notch corner along the strip to the DFI and ring
muxes. Trunk cells are BUFx16f at most 180 um apart, on M5 to M7 at twice
the width and spacing. The builder grows leaf trees on the tap nets only.

2 Changes and their reasons
===========================

The first build used 80 um hops of BUFx12f and left the SRAM clock pins on
the leaf nets, the partition pins on the taps and the clock port nets to
the builder. Its reports led to the changes listed below.

============================================ ==================================================
Seen in the reports                          Change
============================================ ==================================================
A leaf with five SRAM ``rclk`` pins drove    Each SRAM clock pin gets a copy of the nearest
89 fF at a slew of 108 ps, and a wire of     leaf cell beside it, fed from that leaf's input
48 ps reached a ``wclk`` pin
Port nets of the muxes were padded with 16   One cell on each clock port net, outside the
cells (225 ps) to match the gated branch     builder
Leaf trees behind DFI and ring taps were 7   DFI and ring partition pins hang one hop above
levels deep, padded to the partition's own   their tap, so the partition's own tree stands in
170 to 190 ps of latency                     for the padding
With PHY partition pins moved up too, 1,280  PHY partition pins stay on their taps: their
PHY inputs missed hold by up to 51 ps on     ports reach the die edge with no cell, so only
nets that can take no cell                   the builder's balance can meet their hold
Hops of 80 and 150 um                        Hops of 180 um, fewer cells on each trunk
Hold repair stopped at its cap of 20%        Cap raised to 50%: the SRAM inputs need 50 ps
(RSZ-0508)                                   of hold and every DFI input some
============================================ ==================================================

In the scan mode one clock reaches every tree, so each scan branch into a
test mux gets BUFx2 cells until its registers' mean arrival at SS is within
10 ps of the latest tree's. The mission paths keep their latency.

3 Results
=========

The table compares the first build (30.24 um strip) with the last (45 um
strip) after repair on the trees, as the worst slack over all endpoints.

================= ============= =============
Scene             First (ps)    Last (ps)
================= ============= =============
high_ss setup     +1.0          +200.7
high_ss hold      -99.5         +19.4
high_ff hold      -82.9         -1.9
low_ff hold       -82.9         -2.4
scan_ss hold      -171.0        +0.6
scan_ff hold      -132.0        -35.5
Hold cells        4,587 (cap)   8,784
================= ============= =============

What still misses hold are the PHY ports alone. At FF the hold window of a
partition's PHY ports, between inputs that want its clock early and
outputs that want it late, is only about 25 ps wide in ``high``, so
``u_subchannel3``, whose outputs missed, was moved later by one delay cell
ahead of its clock pin (in +29.5, out -2.0 ps became +13.4 and +12.0). In
``scan`` the reference register of the port budgets sits on the DFI tree
and shares only the scan root with the partition, so the 5% derates on the
unshared branches close that window at FF: inputs and outputs cannot both
meet hold there by any choice of clock arrival. The partition's own hold
margin at its PHY ports is where that has to be won.

The scan branches were brought to the ring tree's mean arrival of 597 ps at
SS, 3 ps under the 600 ps insertion budget, with 9, 4, 6, 7 and 7 delay
cells on the DFI and PHY branches.
