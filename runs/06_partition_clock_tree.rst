==========================================
Run 06: partition clock trees and repair
==========================================

The clock trees of ``dfi_subchannel`` were built on the placement of the
RTL at commit ``84d6714`` (``make cts``), with every mode loaded at SS and
FF in one session. The tree cells are LVT buffers (``BUFx12f`` at the
roots, ``BUFx4`` to ``BUFx12f`` below), the clock wires are priced on M5,
and the builder is bounded to 30 ps of skew. The SDC was then read again
with the tree marked as built, so that the port budgets count from the
mean arrival at the port registers, and setup and hold were repaired in
all six scenes together with a hold margin of 10 ps.

Cause
=====

The builder balances each of the three clock nets alone. The trees came
out at three different depths, as the builder's report shows::

    Clock net "dfi_clk"   Latency 159.0 - 162.4 ps, skew 3.4 ps
    Clock net "phy_clk"   Latency 175.5 - 189.1 ps, skew 13.5 ps
    Clock net "ring_clk"  Latency 144.1 - 149.0 ps, skew 4.8 ps

In the scan mode one clock (``scan_clk``) reaches all three ports, and
the paths between the trees are timed there, so the three trees form one
domain with the 80 ps skew budget of the Yambol-DFI architecture plan
(section 10, Budgets).
The mean arrivals of the trees at SS lay 32.6 ps apart (142.3 to
174.9 ps), on top of each tree's own spread and the 5% derates.

Fix
===

After the builder, the DFI and ring trees get buffers at their roots
until their mean arrival at SS lies within half a buffer of the PHY
tree's. One ``BUFx2`` adds about 33 ps, so one buffer went on each::

    balance: dfi_clk     1 buffers, mean arrival 154.5 -> 187.2 ps, target 174.9 ps
    balance: ring_clk    1 buffers, mean arrival 142.3 -> 179.7 ps, target 174.9 ps

The buffers are held by ``set_dont_touch``. The mission modes do not
notice the shift, because their crossings are bounded with
``-ignore_clock_latency``.

Hold repair inserted 1,083 buffers. Before repair, 2,674 of the endpoints
under 20 ps of hold slack at FF in the high mode were scan inputs (``SI``)
and 749 were data inputs, so most of the buffers sit on the stitched
chains, whose flops are neighbours. The worst miss before repair was
-45.1 ps, on a data input in the scan mode at SS, against
-6.0 ps in the mission modes at SS. Setup needed no repair.

Results
=======

The figures below come from the repair stage, on estimated wires.

======== ============ ============ ============
Scene    Setup (ps)   TNS (ps)     Hold (ps)
======== ============ ============ ============
high_ss  +346.6       0            +34.3
high_ff  +470.5       0            +9.8
low_ss   +523.6       0            +34.3
low_ff   +658.2       0            +9.8
scan_ss  +964.3       0            +34.3
scan_ff  +980.7       0            +9.8
======== ============ ============ ============

The stage changed the partition as shown below.

========================== ============ ============
Figure                     Placement    Tree
========================== ============ ============
Cells                      17,318       18,770
Design area                3,343 um2    3,488 um2
Utilization                67%          70%
SLVT share                 9.0%         0.1%
Tree means apart at SS     32.6 ps      12.3 ps
========================== ============ ============

Repair sized 2,051 cells down and 367 to another threshold, which took
the SLVT share from 9.0% to 0.1%. Hold at FF ends at the margin
(+9.8 ps), so the routed stage reads it again on extracted wires. Skew on
routed wires and sign-off's own reading are in run 07.
