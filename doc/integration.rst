================================
Yambol-DFI Integration Notes
================================

1 Design
========

Yambol-DFI is a hardened block that sits between the memory controller and
the DDR5 PHY strip of one pair of DIMM channels, serving four PHY
subchannels. Its outline is an L whose long leg runs along the PHY lanes,
with the DFI ports on the north edge and the PHY ports on the south edge.
The notch at the south-east corner is left for the PHY's PLL and master.
The block's functions, sizes and budgets are given in the Yambol-DFI
Specification, and its ports, protocol and registers in the Yambol-DFI
Interface Specification. These notes give what the chip must provide at
the block's boundary and what the block presents there.

The layout figures come from the top of run 35, whose layout was built at
commit ``4dd7293`` and whose sign-off was recorded at commit ``7d21d7f``,
and from the partition of run 33 (commit ``3484eb3``). They were read from
the top's routed DEF, the flat timing reports of both routed levels (clock
budget, clock sinks and timing of every mode and corner, timed with the
scripts of commit ``d97dfb1``), the scan chain reports of both levels, the
sign-off verdict excerpts and reports of both levels, the recorded sign-off
figures and the run records. The outline, pin-map and supply tables were
generated from the routed DEF by ``scripts/pin_map.py``. No layout, timing
or sign-off step was run again for these notes.

2 Outline
=========

The outline of the routed top is given in the following table (run 35,
commit ``4dd7293``). Coordinates are in um from the south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Value
   * - Bounding box
     - 432.918 x 101.250 um
   * - Notch
     - 30.024 x 65.070 um, inner corner at (402.894, 65.070)
   * - Area
     - 41879.3 um2
   * - Vertices
     - (0.000, 0.000), (0.000, 101.250), (432.918, 101.250), (432.918, 65.070), (402.894, 65.070), (402.894, 0.000)

The area is that of the L. The sign-off counts the bounding box,
43,833 um2, as the die area (run 35, sign-off recorded at commit
``7d21d7f``).

The block is placed with its south edge against the PHY strip. The four
partitions stand 2.970 um above the south edge, at x = 0, 101.376, 202.752
and 304.128 um, each 98.766 um wide, with subchannel 0 at the west end
(run 35, commit ``4dd7293``). Within a subchannel the lanes run west to
east as lane 0, lane 1, command, lane 2, lane 3 and ECC, so each
subchannel's PHY pins face its own data and command lanes. In subchannel 0
the data pins of lanes 0 and 1 lie at x = 1.1 to 28.6 um, the command pins
at 28.9 to 56.1 um, and the data pins of lanes 2, 3 and ECC at 56.3 to
97.6 um, and the other subchannels repeat this at a pitch of 101.376 um
(run 35, commit ``4dd7293``).

The notch is left free for the PHY's PLL and master. The block places no
cell or wire in it (run 35, commit ``4dd7293``). On M1 to M7 the top's
abstract has no cover over the notch, but it carries one obstruction over
the whole notch on M8, M9 and Pad and on the base layers (Active, Gate, the
wells and the threshold-voltage implants). A chip flow that honours those
shapes sees the notch blocked for the PLL and master and for routing on M8
and M9, so it must remove or ignore them. The PLL and master
must fit the notch and provide the eight PHY clocks and the four PHY resets
on the pins of the notch's top edge (section `3 Pin Map`_), at the rates and
with the reference given in section `4 Clocks`_. The same edge carries
``scan_clk``, ``test_mode`` and ``scan_en``, so the tester's clock and test
controls must be brought into the notch as well. The block routes on M1 to
M7 inside the L, and the chip may route over it on the layers above M7
only.

3 Pin Map
=========

The signal pins are listed by edge in the following table, grouped by
port family (run 35, commit ``4dd7293``). A span is the range of pin
centres along the edge. The table is generated from the routed DEF by
``scripts/pin_map.py``, which also writes the outline and supply tables of
these notes.

.. list-table::
   :header-rows: 1
   :widths: 12 44 8 24 12

   * - Edge
     - Ports
     - Pins
     - Span (um)
     - Layer
   * - north
     - ``ring_clk``, ``ring_in_*``, ``ring_out_*``, ``rst_ring_n``
     - 81
     - x 1.980 to 202.524
     - M5
   * - north
     - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 64
     - x 10.620 to 319.836
     - M5
   * - north
     - ``dfi0_*``
     - 725
     - x 12.924 to 98.748
     - M5
   * - north
     - ``dfi1_*``
     - 725
     - x 101.436 to 200.124
     - M5
   * - north
     - ``dfi_clk_h``, ``dfi_clk_l``, ``rst_dfi_n``
     - 3
     - x 202.428 to 202.716
     - M5
   * - north
     - ``dfi2_*``
     - 725
     - x 202.812 to 301.500
     - M5
   * - north
     - ``dfi3_*``
     - 725
     - x 304.188 to 402.876
     - M5
   * - south
     - ``phy0_*``
     - 756
     - x 1.116 to 97.644
     - M5
   * - south
     - ``phy1_*``
     - 756
     - x 102.492 to 199.020
     - M5
   * - south
     - ``phy2_*``
     - 756
     - x 203.868 to 300.396
     - M5
   * - south
     - ``phy3_*``
     - 756
     - x 305.244 to 401.772
     - M5
   * - notch top
     - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 3
     - x 406.908 to 411.468
     - M5
   * - notch top
     - ``phy_clk_h0``, ``phy_clk_l0``, ``rst_phy_n0``
     - 3
     - x 407.196 to 410.028
     - M5
   * - notch top
     - ``phy_clk_h1``, ``phy_clk_l1``, ``rst_phy_n1``
     - 3
     - x 407.772 to 410.316
     - M5
   * - notch top
     - ``phy_clk_h2``, ``phy_clk_l2``, ``rst_phy_n2``
     - 3
     - x 408.348 to 410.604
     - M5
   * - notch top
     - ``phy_clk_h3``, ``phy_clk_l3``, ``rst_phy_n3``
     - 3
     - x 409.452 to 410.892
     - M5
   * - east
     - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 8
     - y 69.084 to 71.100
     - M4

The family of the scan and test ports appears on three edges. The 64 pins
on the north edge are the partitions' chain ports, ``scan_in[4+8c+k]`` and
``scan_out[4+8c+k]`` for chain k of partition c, which lie within 2 um of
the span of partition c's own scan pins. The three pins on the notch's top
edge are ``scan_clk``, ``test_mode`` and ``scan_en``. The eight pins on the
east edge of the short leg, above the notch, are the top's own chain ports
``scan_in[0]`` to ``scan_in[3]`` and ``scan_out[0]`` to ``scan_out[3]``.

On the notch's top edge the nine clock ports (``scan_clk`` and the eight
PHY clocks) lie 4.0 to 6.8 um east of the inner corner, within the 8 um
that the specification allows. ``rst_phy_n0`` to ``rst_phy_n3``,
``test_mode`` and ``scan_en`` follow east of them, up to 8.6 um from the
corner. ``ring_clk`` stands with ``dfi_clk_h``, ``dfi_clk_l`` and
``rst_dfi_n`` above the middle of the north edge, at x = 202.524 um, while
the other ring ports and ``rst_ring_n`` stay at the west end (x 1.980 to
11.964 um), so the span of the ring family reaches the middle of the
north edge (run 35, commit ``4dd7293``).

The west edge and the notch's west side carry no pin. North and south pins
are 0.024 um wide M5 shapes, the pins on the notch's top edge 0.120 um wide
M5 shapes, and the top's chain ports on the east edge M4 shapes. From
release 1.3 the pins on the notch's top edge stand 0.192 um above the
edge (their shapes span 0.192 to 0.384 um above it), since the router
counts the notch as an obstruction and left a short on M5 at each pin
that abutted it (15 of the 16 markers in releases 1.0 to 1.2.1). A PHY master in the
notch reaches them on M5 over that gap.

4 Clocks
========

The block takes twelve clocks, listed in the following table. All of them
are mutually asynchronous for timing.

.. list-table::
   :header-rows: 1
   :widths: 28 16 14 42

   * - Clock port
     - Source
     - Period
     - Condition
   * - ``dfi_clk_h``
     - controller
     - 1.000 ns (0.909 ns at DDR5-8800, section `5.1 DDR5-8800 Grade`_)
     - runs whenever the block is out of reset, and during ``rst_dfi_n``
   * - ``dfi_clk_l``
     - controller
     - 1.250 ns
     - runs while LOW is in use and through a switch to or from it
   * - ``phy_clk_h0`` to ``phy_clk_h3``
     - PHY PLL
     - 1.000 ns (0.909 ns at DDR5-8800)
     - same reference as ``dfi_clk_h``, any fixed phase; runs while HIGH is
       in use, through a switch to or from it, and during and after
       ``rst_dfi_n``, and may stop while LOW is in use
   * - ``phy_clk_l0`` to ``phy_clk_l3``
     - PHY PLL
     - 1.250 ns
     - same reference as ``dfi_clk_l``, any fixed phase
   * - ``ring_clk``
     - chip register ring
     - 5.000 ns
     - free running
   * - ``scan_clk``
     - tester
     - 10.000 ns
     - used only with ``test_mode`` at 1, and may run or stop while
       ``test_mode`` is 0

The reference condition is an integration requirement in both ratios. Each
PHY clock must run at exactly the rate of the DFI clock of the same ratio,
from the same reference, at a phase that does not drift. The command
crossing, the write FIFO and the read FIFO accept any phase, but the fixed
command and write latency and the depth of the read FIFO rely on equal
rates. A drift shows as the ``CROSSING_SLIP`` or ``RDFIFO_OVERFLOW`` status
bit.

Release 1.5's trees (run 43, flat timing of the top with the ECO
partition) reach every register and SRAM within 506.5 ps in ``high`` and
``low`` and 500.6 ps in the capture setting at SS, against 600 ps. The
skew within a domain is at most 33.7 ps over the top's registers and
32.2 ps over a partition's flops with its own SRAMs (limits 80 and
100 ps), and 20.9 and 11.6 ps at FF. The skew over every tree in ``scan``
and the capture setting is 64.9 and 70.6 ps at SS, against 80 ps, and
51.7 ps at FF. Release 1.3 missed that limit with 82.2 and 84.3 ps (run
41). The table below gives the trees of releases 1.0 to 1.2.1.

The insertion delay and spread of each clock port are given in the
following table, from the flat timing of both routed levels with
extracted parasitics (top of run 35, commit ``4dd7293``, with the partition
of run 33, commit ``3484eb3``). Insertion is the late arrival of the rising
edge from the port to the clock pins of every register and SRAM that the
clock reaches in the mode, given from the earliest to the latest sink.
Spread is the difference between the two, over the top's registers, the
partition's flops and the SRAMs together. The specification limits
insertion to 600 ps and skew within a domain to 80 ps. In the scan mode
and the capture setting the 80 ps also holds over every sink of every
tree, because one clock then reaches them all.

.. list-table::
   :header-rows: 1
   :widths: 18 12 20 12 20 12

   * - Clock port
     - Mode
     - Insertion, SS (ps)
     - Spread, SS (ps)
     - Insertion, FF (ps)
     - Spread, FF (ps)
   * - ``dfi_clk_h``
     - high
     - 408.8 to 428.5
     - 19.6
     - 231.8 to 247.1
     - 15.4
   * - ``dfi_clk_l``
     - low
     - 407.1 to 426.8
     - 19.6
     - 230.6 to 246.0
     - 15.4
   * - ``phy_clk_h0``
     - high
     - 446.0 to 483.2
     - 37.2
     - 269.1 to 292.2
     - 23.2
   * - ``phy_clk_h1``
     - high
     - 413.9 to 448.9
     - 35.0
     - 241.9 to 263.8
     - 21.9
   * - ``phy_clk_h2``
     - high
     - 367.4 to 403.6
     - 36.1
     - 211.5 to 233.9
     - 22.4
   * - ``phy_clk_h3``
     - high
     - 343.8 to 385.2
     - 41.3
     - 191.6 to 215.0
     - 23.4
   * - ``phy_clk_l0``
     - low
     - 444.8 to 482.0
     - 37.2
     - 268.2 to 291.3
     - 23.2
   * - ``phy_clk_l1``
     - low
     - 411.1 to 446.1
     - 35.0
     - 240.5 to 262.4
     - 21.9
   * - ``phy_clk_l2``
     - low
     - 366.7 to 402.8
     - 36.1
     - 210.8 to 233.2
     - 22.4
   * - ``phy_clk_l3``
     - low
     - 344.2 to 385.5
     - 41.3
     - 191.3 to 214.7
     - 23.4
   * - ``ring_clk``
     - high, low
     - 353.4 to 387.7
     - 34.3
     - 205.4 to 226.8
     - 21.5
   * - ``scan_clk``
     - scan
     - 441.3 to 495.2
     - 53.9
     - 255.8 to 291.8
     - 35.9
   * - ``scan_clk``
     - capture
     - 441.3 to 495.2
     - 53.9
     - 255.8 to 292.2
     - 36.3

The clock budget judges skew within each level. It is at most 18.2 ps over
the top's registers (ring tree), 17.8 ps over a partition's flops and
28.2 ps over a partition's flops with its own SRAMs, whose limit is
100 ps. Every item of the budget passes in every mode at SS and FF (run 35,
commit ``4dd7293``).

In the scan mode and the capture setting ``scan_clk`` drives all six trees.
Within each tree its spread stays at most 41.3 ps at SS, and the sinks of
all six trees stand within 53.9 ps of each other at SS and within 35.9 ps
at FF (36.3 ps in the capture setting), against the 80 ps limit (run 35,
commit ``4dd7293``). Its insertion reaches 495.2 ps at SS, within the
600 ps limit.

Inside the block each partition's ``dfi_clk``, ``phy_clk`` and ``ring_clk``
pins carry ``scan_clk`` in the scan mode and the capture setting. The top
holds the effective skew of any two of them (the capture pin's late
arrival less the launch pin's early arrival, less the pessimism of their
shared path) within 85 ps at SS, 55 ps at TT and 40 ps at FF, and the
partition of release 1.1 meets hold with that budget on every path between
its trees. Release 1.0's top measures 75.3 ps, 48.9 ps and 34.5 ps at
worst (run 37, commit ``2901a20``). A chip flow that places
``dfi_subchannel`` on its own must hold its pins to the same budget in
scan and capture.

The block switches between the HIGH and LOW clocks itself, in its own
glitch-free muxes, when the controller requests a frequency change. Both
clocks of a ratio pair must run from before the request until
``init_complete`` has risen again. ``rst_dfi_n`` forces every mux to the
HIGH side at once, so the HIGH clocks must run during and after it.

5 Port Budgets and Constraints
==============================

Each mode has one SDC file in ``constraints/dfi_gearbox``, which reads the
common clock, derate, port and crossing files. The files to use are listed
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Mode
     - SDC
     - Setting
   * - ``high``
     - ``high.sdc``
     - ``test_mode`` 0, ``scan_en`` 0, the LOW clocks stopped at their
       clock gates, timed in sign-off
   * - ``low``
     - ``low.sdc``
     - ``test_mode`` 0, ``scan_en`` 0, the HIGH clocks stopped at their
       clock gates, timed in sign-off
   * - ``scan``
     - ``scan.sdc``
     - ``test_mode`` 1, ``scan_en`` 1, every tree on ``scan_clk``, timed
       in sign-off
   * - capture
     - ``capture.sdc``
     - ``test_mode`` 1, ``scan_en`` 0, every tree on ``scan_clk``, timed
       by the flat timing script only

The port budgets are the share of the clock period left outside the block.
They are listed in the following table for the constraints of run 35
(commit ``4dd7293``), which are those of commit ``97605d5``, with the
resulting external delay.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Ports
     - ``high``
     - ``low``
     - ``scan``
     - capture
   * - ``dfi<c>_*``
     - 40%, 400 ps
     - 40%, 500 ps
     - 40% of ``scan_clk``, 4,000 ps
     - 40% of ``scan_clk``, 4,000 ps
   * - ``phy<c>_*``
     - 35%, 350 ps
     - 35%, 437.5 ps
     - 40% of ``scan_clk``, 4,000 ps
     - 35% of ``scan_clk``, 3,500 ps
   * - ``ring_in_*``, ``ring_out_*``
     - 50%, 2,500 ps
     - 50%, 2,500 ps
     - 40% of ``scan_clk``, 4,000 ps
     - 50% of ``scan_clk``, 5,000 ps
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 40% of ``scan_clk``, 4,000 ps
     - 40% of ``scan_clk``, 4,000 ps
     - 40% of ``scan_clk``, 4,000 ps
     - 40% of ``scan_clk``, 4,000 ps

Every budget is counted from the clock at the port register nearest the
mean arrival of that clock, so the insertion delay of section `4 Clocks`_ is
not charged to it. The minimum input and output delays are 0. Inputs are
driven by ``BUFx4_ASAP7_75t_R`` and outputs see 5 fF. The raw resets are
asynchronous and have no budget. Inside the block they are bounded to
one HIGH period from the pin (1,000 ps, 909 ps at DDR5-8800), with no hold
check. Note that ``ports.sdc`` takes
the reference register of each clock from procedures that the sign-off
command installs, so a chip flow without them must name the reference
pins itself. The procedures choose the register while the constraints are
read, so a timing session reads the parasitics first; read before the
wires, the choice can fall on a register more than 14 ps off the mean
(run 43). The hand-off constraints name the reference pins chosen on the
extracted wires.

5.1 DDR5-8800 Grade
-------------------

The DDR5-8800 grade runs the same layout with ``dfi_clk_h`` and
``phy_clk_h0`` to ``phy_clk_h3`` at 1.1 GHz, timed with a period of 909 ps.
LOW, ``ring_clk`` and ``scan_clk`` are unchanged. One setting selects the
grade: ``DFI_GRADE=8800``, read by ``constraints/grade.tcl`` from a Tcl
variable or the environment (DDR5-8000 is the default). The mode files take
the HIGH period from it, and the setup uncertainty of the 1.1 GHz clocks
stays 30 ps, although 3% of 909 ps is 27.3 ps. The grade's constraints are
handed off beside the default grade's (section `11 Hand-off Views`_). The
port budgets in HIGH at both grades are listed in the following table, as
written into the hand-off constraints of run 39. LOW, ``scan`` and capture
keep the figures of the table above at both grades.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports in ``high``
     - Share
     - DDR5-8000 (1,000 ps)
     - DDR5-8800 (909 ps)
   * - ``dfi<c>_*``, input and output
     - 40%
     - 400 ps
     - 363.6 ps
   * - ``phy<c>_*``, input and output
     - 35%
     - 350 ps
     - 318.15 ps
   * - ``ring_in_*``, ``ring_out_*``
     - 50% of ``ring_clk``
     - 2,500 ps
     - 2,500 ps
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 40% of ``scan_clk``
     - 4,000 ps
     - 4,000 ps

Inside the top, the partition's own constraints keep their budgets in ps
for the DFI side (200 ps in, 300 ps out) and the write FIFO words (300 ps
in, 400 ps out), which are delays of top cells and wires that do not
scale with the period. Its PHY-edge ports have 35% of the period, 318.15 ps
at the grade.

6 Resets
========

The block has six raw resets, all active low: ``rst_dfi_n`` from the
controller's side, ``rst_phy_n0`` to ``rst_phy_n3`` from the PHY, and
``rst_ring_n`` from the register ring. Each may be asserted asynchronously
and alone, in any order, at any time. Each domain enters reset on its
second clock edge after the assertion and leaves it on its fourth edge
after the release (fifth when the release lands in a flop's sampling
window), so the clocks of a domain must run while its reset is asserted
and released. This holds in test mode too, where the synchronizers run on
``scan_clk``.

What each reset does alone, from the Yambol-DFI Interface Specification,
is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Resets
     - Leaves untouched
   * - ``rst_dfi_n``
     - the DFI domain of the top, both sides of every subchannel, the
       frequency sequencer (a switch in progress is abandoned, every mux
       returns to HIGH at once, the ratio is HIGH), the sticky
       ``STATUS`` and ``FIFO_STATUS`` bits of all four subchannels, and
       the PHY working copy of all four, which is then reloaded from the
       ring registers
     - the ring registers
   * - ``rst_phy_n<c>``
     - the PHY domain of subchannel c and both sides of its crossings, its
       sticky bits and its working copy, which is then reloaded from the
       ring registers
     - the other subchannels, the sequencer and the ring registers. A
       frequency change in progress goes on for the other subchannels.
   * - ``rst_ring_n``
     - the ring decoder and the shadow registers, which read 0. A
       transfer or sticky-bit clear already sent to the PHY side completes,
       and ``UPDATE`` reads 1 until the transfer has been applied. Requests are ignored and give no response while it
       is asserted and for four (at most five) ring cycles after its
       release.
     - traffic, the delays and offsets in use, and the sticky bits, which
       are held in the PHY domain

After a reset of a subchannel, ``dfi<c>_init_complete`` rises once every
release has been synchronized, the working copy has been reloaded and the
command crossing has restarted, within 100 ns of the last release while
``ring_clk`` runs. The controller then holds 64 write credits. Traffic in
flight when a reset is asserted is lost, and the controller discards its
outstanding reads. If the ring is still in reset, the reload waits for its
release and loads the shadows' reset values.

At power-up the following order brings the block into use.

1. Start ``dfi_clk_h``, ``phy_clk_h0`` to ``phy_clk_h3`` and ``ring_clk``,
   with ``test_mode`` and ``scan_en`` at 0.
2. Assert all six resets, then release them in any order.
3. From the sixth ring cycle after the release of ``rst_ring_n``, write
   the delays and offsets of both ranks of each subchannel, write 1 to
   ``UPDATE`` and wait until ``UPDATE`` reads 0.
4. Start traffic on a subchannel once its ``init_complete`` is 1 and its
   ``UPDATE`` reads 0.

7 Register Ring
===============

The block is one stop of the chip's register ring, on ``ring_clk``. A
request takes one ring cycle and its response returns exactly six ring
cycles later, in request order, so up to six requests can be in flight.
``ring_in_addr[11:8]`` selects the top (0) or subchannel 0 to 3 (1 to 4).
The registers are listed in the Yambol-DFI Interface Specification,
section 8 Register Map.

Every change of a delay or offset, at bring-up and later, takes effect
only through ``UPDATE``, and the controller sends no command on that
subchannel from the write of ``UPDATE`` until it reads 0. The ring
registers keep the values that a PHY reset clears, and the block reloads
them by itself.

8 Frequency Change
==================

A frequency change always involves all four subchannels, because they
share the DFI clock. The controller drains every subchannel, waits the
drained wait, and raises all four ``dfi<c>_init_start`` in the same DFI
cycle with ``dfi<c>_freq_ratio`` set to the target. Each
``dfi<c>_init_complete`` falls and rises again within 16 cycles of the
slower clock (20 ns) of its own request. The rules and their outcomes are
given in the Yambol-DFI Interface Specification, section 5 DFI Protocol.

For the chip, the clocks of both ratios must run through the whole switch,
from before the request until every ``init_complete`` has risen. A
``rst_dfi_n`` during a switch abandons it and returns the block to HIGH.

9 Scan
======

The block uses full scan with the kit's ``SDFH`` flops, shifted at
100 MHz on ``scan_clk`` with ``test_mode`` at 1 and ``scan_en`` at 1. The
36 chains are listed in the following table, from the scan chain reports
of the top (run 35, commit ``4dd7293``) and of the partition (run 33,
commit ``3484eb3``). Chain n runs from ``scan_in[n]`` to ``scan_out[n]``.

.. list-table::
   :header-rows: 1
   :widths: 18 18 34 16 14

   * - Chains
     - Level
     - Clock tree
     - Flops
     - Lockup latches
   * - 0 to 2
     - top
     - DFI
     - 878 each
     - none
   * - 3
     - top
     - DFI, ring and the four PHY trees
     - 877
     - 5
   * - 4+8c
     - partition c
     - ``dfi_clk``
     - 752
     - none
   * - 5+8c to 10+8c
     - partition c
     - ``phy_clk``
     - 796 or 797
     - none
   * - 11+8c
     - partition c
     - ``ring_clk``
     - 224
     - none

Every chain but chain 3 stays on one clock tree. Chain 3 passes a lockup
latch (``scan_lockup_0`` to ``scan_lockup_4``) at each of its five
crossings between trees. The clock-mux select synchronizers and the reset
synchronizers are not scanned. The chains are stitched by location after
placement, so their order is fixed only in the hand-off netlist. The hold
ECO of release 1.1 adds buffers only and keeps every chain as released.
``make signoff`` simulates the scan shift of all 36 chains on the final
netlists, and all 36 passed on release 1.1's (run 38, commit ``5e332ed``),
on release 1.3's (run 41), release 1.4's (run 42) and release 1.5's
(run 43), whose top chains hold 881 flops each. The spare flops stand on no chain.

The ports are used as follows. ``test_mode`` is 1 for the whole scan test
and switches every internal clock to ``scan_clk``. ``scan_en`` is 1 for
shift and 0 for capture, and every clock gate is open while it is 1. The
resets still reach the registers through their synchronizers, which then
run on ``scan_clk``. While ``test_mode`` is 1 the DFI, PHY and ring
outputs follow the scan flops behind them and carry no protocol meaning,
so the controller and the PHY must ignore them until a reset has been
applied with ``test_mode`` back at 0.

Shift is timed in sign-off. The capture cycle, with ``test_mode`` at 1 and
``scan_en`` at 0, is timed by the project's flat timing script with
``capture.sdc``, across both levels. Release 1.0 missed hold there by
15.9 ps at FF on ``u_subchannel3``'s ring segment synchronizers, because
the top delivers ``scan_clk`` to a partition's three clock pins up to the
boundary budget of section `4 Clocks`_ apart, which the partition's
constraints did not carry. Release 1.1's partition meets hold with the
budget, and flat timing of its netlists with the top's hand-off
constraints passes ``scan`` and the capture setting at SS and FF (run 38,
commit ``5e332ed``; run 43 for release 1.5, hold +5.5 ps at FF). With the
top's mode files instead, resolved on the flat netlist, it passes too
(run 43: hold +5.5 ps in ``scan`` and +1.4 ps in the capture setting at
FF). Flat timing reads the parasitics before the constraints, as sign-off
does, because the port budgets count from the register nearest the mean
clock arrival, which is chosen while the constraints are read.

10 Supply, IR Drop and Power
============================

The supply pins are the block's M7 straps, where the chip grid lands. They
are listed in the following table (run 35, commit ``4dd7293``; release
1.3's straps are the same, run 41). Below them, release 1.3 adds a second
M6 pair over the strip midway between each two core pairs, from the
partitions' north edge to the die's, since the M7 straps stand over few of
the SRAMs, whose current otherwise runs along M6 from the nearest strap
(Yambol-DFI Specification, section 15.8 IR Drop). The straps
over the short leg start at the notch's top edge. The off-pitch straps
stand in the channels between partitions and stop at y = 69.4 to 69.7 um.

.. list-table::
   :header-rows: 1
   :widths: 8 8 8 10 10 56

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - Place
   * - VDD
     - M7
     - 42
     - 0.544
     - 10.800
     - north to south, west edges x 7.128 to 428.328, and 2 off the pitch at x 100.160, 302.272
   * - VSS
     - M7
     - 42
     - 0.544
     - 10.800
     - north to south, west edges x 1.728 to 422.928, and 2 off the pitch at x 200.576, 302.912

The static IR-drop budget of the block is 2% of 0.63 V per rail, counted
from those straps. The specification splits it into 1.2% (7.6 mV) for the
top's grid, from the M7 straps to the partition pins, its own cells and
the SRAMs, and 0.8% (5.0 mV) inside each partition, from its M6 supply
pins. The drop of the chip grid up to the straps is outside this budget
and adds to it. The block's analysis feeds every strap as a supply pin, so
the chip grid must land on all of them. The measured drops of release 1.5 are given in the following table (mV,
and the share of 0.63 V on which the specification sets the budget), from
the IR check of each level's sign-off and, with every SRAM clocked on
every cycle as in the write-stream phase, from the sign-off's power and IR
checks in the configurations ``dfi_gearbox_sram_clocks_on`` and
``dfi_gearbox_sram_clocks_on_8800`` (run 43).

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - Level, case
     - Share
     - DDR5-8000, VDD / VSS
     - DDR5-8800, VDD / VSS
   * - top, SRAM clock gates working
     - 1.2%
     - 3.30 / 3.31 mV, 0.52% / 0.53%
     - 3.61 / 3.63 mV, 0.57% / 0.58%
   * - top, every SRAM clocked on every cycle
     - 1.2%
     - 4.47 / 4.37 mV, 0.71% / 0.69%
     - 4.75 / 4.79 mV, 0.75% / 0.76%
   * - partition
     - 0.8%
     - 1.02 / 1.02 mV, 0.16% / 0.16%
     - 1.12 / 1.12 mV, 0.18% / 0.18%
   * - both levels added, every SRAM on
     - 2%
     - 5.49 / 5.39 mV, 0.87% / 0.86%
     - 5.87 / 5.91 mV, 0.93% / 0.94%

The sign-off analyses the drop at the typical supply of 0.70 V with the
workload power and judges each percentage as a share of 0.70 V; the top
passes it with at least 4.7 mV in hand. Taken against 0.63 V, the top's
worst rail stays within its 7.56 mV share at both grades in both cases,
with 2.8 mV in hand at DDR5-8800 with every SRAM on. In release 1.2.1 the

top's VDD drop was 7.77 mV at DDR5-8000 and 8.27 mV at DDR5-8800 (1.23%
and 1.31% of 0.63 V, the latter over the share; runs 38 and 40), at the
SRAMs, whose current ran along the core's M6 pairs from the M7 straps;
the strip's second M6 pair brings it to the figures above. The worst drops
still lie at the SRAMs.

The power of the whole block in the workload run (``test=workload``, in
the ``high`` mode at the typical corner), from the sign-offs of runs 42
and 43, is broken down in the following table (mW). The macros' figure
holds the four partitions at their own power (7.57 mW each at DDR5-8000,
8.30 mW at DDR5-8800 in release 1.5) and each of the 20 SRAMs at both its
typical Liberty view and the set 3 mW (60 mW together); the SRAMs' Liberty
share is listed alone.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group
     - 1.4, DDR5-8000
     - 1.5, DDR5-8000
     - 1.4, DDR5-8800
     - 1.5, DDR5-8800
   * - Clock network
     - 2.95
     - 2.95
     - 3.23
     - 3.23
   * - Sequential cells
     - 5.01
     - 5.02
     - 5.50
     - 5.50
   * - Combinational cells
     - 5.53
     - 5.62
     - 6.04
     - 6.15
   * - Macros
     - 141.16
     - 141.29
     - 148.56
     - 148.69
   * - Of which the SRAMs' Liberty view
     - 51.02
     - 51.01
     - 55.50
     - 55.50
   * - Total
     - 154.65
     - 154.88
     - 163.32
     - 163.57

The SRAM clock gates (Yambol-DFI Specification, section 14.1) leave the
SRAMs clocked only in the cycles that write or read. With every SRAM
clocked on every cycle the block takes 214.5 mW at DDR5-8000 and
229.5 mW at DDR5-8800 in release 1.5, which the grid carries within its
share (above). The partition's own breakdown is clock 1.44, sequential
4.11 and combinational 2.01 mW at DDR5-8000 and 1.59, 4.51 and 2.20 mW at
DDR5-8800 (run 43).

11 Hand-off Views
=================

The views handed to the chip team are built from a clean checkout of the
repository and are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content
   * - GDS
     - the routed top with the four partitions and the 20 SRAMs merged
   * - LEF
     - abstract of the top, with its pins, the M7 supply straps, and a
       cover on M1 to M7 inside the L with a window around each pin. Over
       the notch it has no cover on M1 to M7, and one obstruction on M8,
       M9, Pad and the base layers (section `2 Outline`_).
   * - Liberty
     - timing models of the top at the slow, typical and fast corners
   * - Netlist
     - the routed gate-level netlist with the partitions, after scan
       stitching
   * - SPEF
     - extracted parasitics of the top and of the partition
   * - SDC
     - the constraints of the modes ``high``, ``low`` and ``scan``, and of
       the capture setting

Release 1.5's views come from the ECO partition and the new top
(``make views views-check VIEWS_PARTITION=dfi_subchannel_eco``, which
``make signoff`` runs), so the GDS holds the ECO partition and the top of
run 43, and the partition's Liberty views its hold buffers. With
``DFI_GRADE=8800`` the same command adds the DDR5-8800 grade's constraints
beside them, named ``<level>_8800_<mode>_<corner>.sdc``, with their
read-back in the timer on the routed netlist and a manifest of their own
(``manifest_8800.txt``). The other views serve both grades unchanged.
They were written and read back in the router and the timer in run 43,
every read-back check passing (20 of 20: router and Liberty reads and the
timing of each mode and the capture setting at SS and FF of both levels;
the top's worst setup 114.2 ps in ``high`` at SS, its worst hold 10.4 ps
at FF). The top's
outline and pins are those of release 1.0 but for the nine clock and six
test pins on the notch's top edge, which stand 0.192 um higher (section
`3 Pin Map`_). No check at the chip level has read the top's views yet.

12 SRAM Estimates
=================

The write FIFOs use 20 ``fakeregfile_64x64`` macros, for which the kit
gives only a typical Liberty view. Sign-off derates that view by 10% each
way at every corner. Every figure that rests on the macro is therefore an
estimate, namely the timing of the paths into and out of the SRAMs (the
SRAM-to-partition read path included), the SRAMs' share of the power
figure (the 5.52 mW of the typical view and the set 3 mW for each) and the
IR drop at the SRAMs, where the top's worst drop lies.

13 Open Misses
==============

The partition of release 1.5 gives SIGNOFF PASS at both grades (run 43).
The top of release 1.5 on it passes every check of the sign-off command
but its die-area goal at both grades, so its verdict is SIGNOFF OPEN and
it is not signed off (run 43). That goal and the project's own floorplan
check still miss the targets listed in the following table, each of which
is held with its figure in the sign-off configuration's pending list.

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - Miss
     - Measured
     - Target
     - Run, commit
   * - Top die area, sign-off goal
     - 43,833 um2 as a bounding box, after three attempts: SRAMs turned
       R90 (run 03, no legal pin access, 3,942 markers), upright SRAMs in
       a 30 um strip (run 21, global route overflowed on 10,568 edges) and
       the strip sized from the routed demand at 36 um (run 31). Under a
       432.9 um wide die the 28 um upright SRAMs alone give at least
       40,300 um2. Release 1.5 keeps that outline.
     - at most 38,600 um2
     - 43, ``96b69f1``
   * - Top utilization
     - 36.1% at the floorplan and 42.8% placed, after the same three
       attempts, because the upright SRAMs set the strip's height
     - 52%
     - 43, ``96b69f1``
   * - Long leg aspect
     - 3.98 to 1, after the same three attempts, because a longer leg at
       the same partition area needs a strip lower than the upright SRAMs
       allow
     - about 5 to 1 (4.5 to 5.5)
     - 43, ``96b69f1``

Flat timing with the top's mode files, resolved on the flat netlist,
meets hold at FF (+5.5 ps in ``scan``, +1.4 ps in the capture setting).
The skew over every tree (64.9 ps in ``scan`` and 70.6 ps in the capture
setting at SS) and the timed frequency switch, with no timing-check
violation outside the reset windows and the synchronizers, meet their
targets. The top's setup in ``high`` at SS is +115.5 ps at DDR5-8000 and
+24.5 ps at DDR5-8800, and it holds 11,589 hold cells (run 43).

The following weaknesses of the verification were found and are not
closed by a test.

* Three mutants of the sign-off's draws are judged equivalent at the
  documented clocks and pass every test: the status-clear request dropped
  at once in a ring reset (in both levels' draws) and the PHY side taking
  a transfer again while its acknowledge is up. The first rests on the PHY
  side sampling the request within the ring cycle that it stays up, for
  which the longest PHY clock stop of a switch (about 3.6 ns) leaves about
  0.1 ns of margin.
* The delay pipe's count left unreset under reset is caught only in
  four-state simulation, where the count stays X. In two-state simulation
  and in silicon it delays a reload by up to about 31 PHY cycles, within
  the 100 ns that ``init_complete`` is given.
* The trials of the reload test in which ``rst_dfi_n`` is the second reset
  did not fail on the RTL before the mend, so they guard the mend without
  having shown the fault.
* After a PHY-side reset, a status-clear request that is still up is
  taken again. It clears no event, since the reset has cleared the sticky
  bits and no traffic runs before ``init_complete`` rises.
* The top's repairs count its port budgets from a register chosen over
  the top's own registers, as its sign-off does. Flat timing with the
  top's mode files chooses it over every register of the clock, the
  partitions' flops included, and no repair aims at that choice, so its
  hold margin is whatever the layout leaves: +1.4 ps in the capture
  setting at FF (run 43).

The notch and scan port placement, the PHY band (partitions 2.97 um above
the south edge, against at most 3.0 um) and the insertion of ``scan_clk``
meet their targets in run 43's floorplan checks. The SRAMs stand upright
in one row per partition with their pins to the west, as the Yambol-DFI
Specification, section 13 Floorplan, describes them.

14 Releases
===========

Each release rebuilds from its own commit with ``make signoff``
(``git checkout <commit> && make signoff``), on a machine with the tools of
``tools/README.rst``; a later commit's ``make signoff`` builds only its own
release. The releases are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Release
     - Commit
     - Content
   * - 1.5
     - ``e1d7256``
     - Every stage of the flow past the clock tree reads the mode
       constraints once its wires are estimated or extracted, and flat
       timing reads the parasitics before the constraints, so the port
       budgets count from registers chosen on the wires, as in sign-off;
       both levels laid out anew with that flow (run 43). The partition
       gives SIGNOFF PASS at both grades; the top is SIGNOFF OPEN on the
       die area alone at both. ``make signoff`` builds the partition, its
       hold ECO and the top, and signs off and checks both grades; it was
       not run as one command in release 1.5 (run 43, section 6).
   * - 1.4
     - ``dfaed68``
     - The update, status-clear and FREQ handshakes mended under resets
       and switches, the raw reset bound taken from the grade's HIGH
       period, and both levels laid out anew with the flows of release
       1.3, the partition's core held at its released outline (run 42).
       The partition gives SIGNOFF PASS at both grades; the top is SIGNOFF
       OPEN on the die area alone at both. ``make signoff`` builds the
       partition, its hold ECO and the top, and signs off and checks both
       grades; it was not run as one command in release 1.4 (run 42,
       section 6).
   * - 1.3
     - ``cf7d7b6``
     - A new layout of the top on release 1.1's ECO partition as released:
       clock gates on the write FIFOs' SRAM ports (Yambol-DFI
       Specification, section 14.1 SRAM Clock Gates), the DFI input port registers and the SRAMs' write clocks on
       trees of their own under each DFI tap, a second M6 pair over the
       strip, the notch pins 0.192 um above the notch and 28 spare-cell
       groups (run 41). The partition gives SIGNOFF PASS at both grades;
       the top is SIGNOFF OPEN on the die area alone at both. ``make signoff`` builds the partition chain as released
       and the new top, and signs off and checks both grades; it was not
       run whole from a clean clone in release 1.3 (run 41, section 8).
   * - 1.2.1
     - ``b6f72c9``
     - The bench runs every clock at exactly the period it is given and
       checks each clock's period; the DDR5-8800 grade signed off on
       release 1.1's layouts at 909 ps, with no layout, RTL, constraint or
       limit change (run 40). The partition gives SIGNOFF PASS at both
       grades; the top is SIGNOFF OPEN on the die area alone at both.
       ``make signoff`` rebuilds release 1.1 and signs off both grades;
       a clean clone gave the same verdicts and sign-off figures, with its steps
       run in two sequences on a slower machine (run 40, section 7).
   * - 1.2
     - ``3b1a945``
     - The DDR5-8800 grade on release 1.1's layouts, with no layout
       change: both grades' sign-off configurations, the grade's
       constraints beside the default's, and the own checks at both grades
       (run 39). ``make signoff`` rebuilds release 1.1 and signs off both
       grades.
   * - 1.1
     - ``193cc4b``
     - A hold ECO on release 1.0's routed partition, against the stated
       boundary skew budget (85 ps SS, 55 ps TT, 40 ps FF), which closes
       flat hold in ``scan`` and capture; the top on it, with release
       1.0's placement and routing (runs 37 and 38). The partition gives
       SIGNOFF PASS; the top is SIGNOFF OPEN on the die area.
   * - 1.0
     - ``d97dfb1``
     - The first full layout of both levels (runs 33 and 35). The
       partition gives SIGNOFF PASS; the top is SIGNOFF OPEN on the die
       area, and flat hold missed by 15.9 ps at FF in ``scan`` and
       capture.


15 Spare Cells
==============

From release 1.3 the top's standard-cell area holds 28 spare-cell groups
for a later change in metal only, 196 cells: 0.6% of the top's 33,781 cells
without fillers and taps, 1.8% of its 10,891 synthesized cells (run 41).
Each group is a tie-low cell (``TIELOx1``), two inverters (``INVx2``), a
``NAND2x1``, a ``NOR2x1``, an ``AO22x1`` and a flop (``DFFHQNx1``). The
kit has no 2:1 multiplexer cell; the group's ``AO22x1`` with one of its
inverters on the select forms one. Every input is tied to the group's
tie-low cell and every output is left open, so a change cuts the tie and
routes its own nets to the pins. The cells are named
``spare_g<group>_<role>`` (roles ``tielo``, ``inv0``, ``inv1``, ``nand2``,
``nor2``, ``mux``, ``dff``). They are placed after the scan chains are
stitched, so no chain passes them, and after timing repair; every spare
but the flop and every spare net is ``dont_touch``, which keeps later
repair and resizing off them. The flop is left free, since the tree
builder stops on a ``dont_touch`` flop; with its clock tied low no tree
reaches it.

The groups stand on the rows of the PHY band and of the strip, spread
across the die's width. Their places in the routed top are given in the
following table, the span of each group's cells by their lower-left
corners (um), from the finish step's list ``reports/6_spares.txt`` of run
41 (the layout of commit ``e4f7062``).
``scripts/spare_table.py`` generates the table from that list and checks
it against these notes (``--check``).

.. spare table begin

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Group
     - x (um)
     - y (um)
     - Cells (role: cell)
   * - ``spare_g00``
     - 303.210 to 304.074
     - 1.080 to 1.620
     - dff: DFFHQNx1, inv0: INVx2, inv1: INVx2, mux: AO22x1, nand2: NAND2x1, nor2: NOR2x1, tielo: TIELOx1
   * - ``spare_g01``
     - 203.040 to 204.444
     - 1.350 to 1.620
     - dff: DFFHQNx1, inv0: INVx2, inv1: INVx2, mux: AO22x1, nand2: NAND2x1, nor2: NOR2x1, tielo: TIELOx1
   * - ``spare_g02``
     - 102.222 to 103.950
     - 1.350 to 1.620
     - dff: DFFHQNx1, inv0: INVx2, inv1: INVx2, mux: AO22x1, nand2: NAND2x1, nor2: NOR2x1, tielo: TIELOx1
   * - ``spare_g03``
     - 303.858 to 306.450
     - 1.620 to 1.620
     - dff: DFFHQNx1, inv0: INVx2, inv1: INVx2, mux: AO22x1, nand2: NAND2x1, nor2: NOR2x1, tielo: TIELOx1
   * - ``spare_g04``
     - 205.794 to 208.008
     - 66.960 to 67.230
     - dff: DFFHQNx1, inv0: INVx2, inv1: INVx2, mux: AO22x1, nand2: NAND2x1, nor2: NOR2x1, tielo: TIELOx1
   * - ``spare_g05``
     - 103.518 to 104.814
     - 66.690 to 67.500
     - dff: DFFHQNx1, inv0: INVx2, inv1: INVx2, mux: AO22x1, nand2: NAND2x1, nor2: NOR2x1, tielo: TIELOx1
   * - ``spare_g06``
     - 206.388 to 207.306
     - 66.420 to 67.230
     - dff: DFFHQNx1, inv0: INVx2, inv1: INVx2, mux: AO22x1, nand2: NAND2x1, nor2: NOR2x1, tielo: TIELOx1
   * - ``spare_g07``
     - 102.222 to 105.894
     - 66.960 to 67.230
     - dff: DFFHQNx1, inv0: INVx2, inv1: INVx2, mux: AO22x1, nand2: NAND2x1, nor2: NOR2x1, tielo: TIELOx1
   * - ``spare_g08``
     - 419.634 to 421.632
     - 66.960 to 66.960
     - dff: DFFHQNx1, inv0: INVx2, inv1: INVx2, mux: AO22x1, nand2: NAND2x1, nor2: NOR2x1, tielo: TIELOx1
   * - ``spare_g09``
     - 160.056 to 161.622
     - 68.580 to 69.120
     - dff: DFFHQNx1, inv0: INVx2, inv1: INVx2, mux: AO22x1, nand2: NAND2x1, nor2: NOR2x1, tielo: TIELOx1
   * - ``spare_g10``
     - 323.460 to 324.054
     - 69.390 to 70.200
     - dff: DFFHQNx1, inv0: INVx2, inv1: INVx2, mux: AO22x1, nand2: NAND2x1, nor2: NOR2x1, tielo: TIELOx1
   * - ``spare_g11``
     - 57.294 to 58.644
     - 71.820 to 72.090
     - dff: DFFHQNx1, inv0: INVx2, inv1: INVx2, mux: AO22x1, nand2: NAND2x1, nor2: NOR2x1, tielo: TIELOx1
   * - ``spare_g12``
     - 221.508 to 222.048
     - 72.630 to 73.170
     - dff: DFFHQNx1, inv0: INVx2, inv1: INVx2, mux: AO22x1, nand2: NAND2x1, nor2: NOR2x1, tielo: TIELOx1
   * - ``spare_g13``
     - 424.548 to 425.520
     - 73.980 to 74.250
     - dff: DFFHQNx1, inv0: INVx2, inv1: INVx2, mux: AO22x1, nand2: NAND2x1, nor2: NOR2x1, tielo: TIELOx1
   * - ``spare_g14``
     - 136.620 to 137.646
     - 75.600 to 76.140
     - dff: DFFHQNx1, inv0: INVx2, inv1: INVx2, mux: AO22x1, nand2: NAND2x1, nor2: NOR2x1, tielo: TIELOx1
   * - ``spare_g15``
     - 321.948 to 323.514
     - 76.950 to 77.760
     - dff: DFFHQNx1, inv0: INVx2, inv1: INVx2, mux: AO22x1, nand2: NAND2x1, nor2: NOR2x1, tielo: TIELOx1
   * - ``spare_g16``
     - 73.710 to 74.952
     - 78.570 to 79.110
     - dff: DFFHQNx1, inv0: INVx2, inv1: INVx2, mux: AO22x1, nand2: NAND2x1, nor2: NOR2x1, tielo: TIELOx1
   * - ``spare_g17``
     - 221.238 to 221.778
     - 79.650 to 80.190
     - dff: DFFHQNx1, inv0: INVx2, inv1: INVx2, mux: AO22x1, nand2: NAND2x1, nor2: NOR2x1, tielo: TIELOx1
   * - ``spare_g18``
     - 428.868 to 429.570
     - 81.270 to 81.810
     - dff: DFFHQNx1, inv0: INVx2, inv1: INVx2, mux: AO22x1, nand2: NAND2x1, nor2: NOR2x1, tielo: TIELOx1
   * - ``spare_g19``
     - 141.156 to 142.074
     - 83.160 to 83.430
     - dff: DFFHQNx1, inv0: INVx2, inv1: INVx2, mux: AO22x1, nand2: NAND2x1, nor2: NOR2x1, tielo: TIELOx1
   * - ``spare_g20``
     - 322.920 to 323.946
     - 84.240 to 84.780
     - dff: DFFHQNx1, inv0: INVx2, inv1: INVx2, mux: AO22x1, nand2: NAND2x1, nor2: NOR2x1, tielo: TIELOx1
   * - ``spare_g21``
     - 72.630 to 74.088
     - 85.590 to 86.130
     - dff: DFFHQNx1, inv0: INVx2, inv1: INVx2, mux: AO22x1, nand2: NAND2x1, nor2: NOR2x1, tielo: TIELOx1
   * - ``spare_g22``
     - 221.562 to 222.318
     - 86.670 to 88.020
     - dff: DFFHQNx1, inv0: INVx2, inv1: INVx2, mux: AO22x1, nand2: NAND2x1, nor2: NOR2x1, tielo: TIELOx1
   * - ``spare_g23``
     - 430.812 to 432.378
     - 88.830 to 89.100
     - dff: DFFHQNx1, inv0: INVx2, inv1: INVx2, mux: AO22x1, nand2: NAND2x1, nor2: NOR2x1, tielo: TIELOx1
   * - ``spare_g24``
     - 145.530 to 146.880
     - 90.450 to 90.720
     - dff: DFFHQNx1, inv0: INVx2, inv1: INVx2, mux: AO22x1, nand2: NAND2x1, nor2: NOR2x1, tielo: TIELOx1
   * - ``spare_g25``
     - 323.892 to 324.432
     - 92.070 to 95.580
     - dff: DFFHQNx1, inv0: INVx2, inv1: INVx2, mux: AO22x1, nand2: NAND2x1, nor2: NOR2x1, tielo: TIELOx1
   * - ``spare_g26``
     - 74.628 to 75.330
     - 93.690 to 95.310
     - dff: DFFHQNx1, inv0: INVx2, inv1: INVx2, mux: AO22x1, nand2: NAND2x1, nor2: NOR2x1, tielo: TIELOx1
   * - ``spare_g27``
     - 256.554 to 257.094
     - 94.500 to 95.040
     - dff: DFFHQNx1, inv0: INVx2, inv1: INVx2, mux: AO22x1, nand2: NAND2x1, nor2: NOR2x1, tielo: TIELOx1

.. spare table end
