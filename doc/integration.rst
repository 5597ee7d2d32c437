================================
Yambol-DFI Integration Notes
================================

.. sectnum::

Design
======

Yambol-DFI is a hardened block that sits between the memory controller and
the DDR5 PHY strip of one pair of DIMM channels, serving four PHY
subchannels. Its outline is an L whose long leg runs along the PHY lanes,
with the DFI ports on the north edge and the PHY ports on the south edge.
The notch at the south-east corner is left for the PHY's PLL and master.
The block's functions, sizes and budgets are given in the Yambol-DFI
Specification, and its ports, protocol and registers in the Yambol-DFI
Interface Specification. These notes give what the chip must provide at
the block's boundary and what the block presents there.

The layout figures come from the routed state landed at commit
``97605d5``, which holds the top of run 29 (built at commit ``784219c``)
and the partition of run 27 (built at commit ``77bffe6``). They were read
from that state's routed DEF, its flat timing reports (clock budget,
clock sinks and timing of every mode and corner), the scan chain reports
of both levels, the sign-off verdict excerpts and the run records. No
layout or sign-off step was run again for these notes.

Outline
=======

The outline of the routed top is given in the following table (run 29,
commit ``784219c``). Coordinates are in um from the south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Value
   * - Bounding box
     - 432.918 x 110.970 um
   * - Notch
     - 30.024 x 65.880 um, inner corner at (402.894, 65.880)
   * - Area
     - 46062.9 um2
   * - Vertices
     - (0.000, 0.000), (0.000, 110.970), (432.918, 110.970), (432.918, 65.880), (402.894, 65.880), (402.894, 0.000)

The block is placed with its south edge against the PHY strip. The four
partitions stand 3.780 um above the south edge, at x = 0, 101.376, 202.752
and 304.128 um, each 98.766 um wide, with subchannel 0 at the west end
(run 29, commit ``784219c``). Within a subchannel the lanes run west to
east as lane 0, lane 1, command, lane 2, lane 3 and ECC, so each
subchannel's PHY pins face its own data and command lanes. In subchannel 0
the data pins of lanes 0 and 1 lie at x = 1.1 to 28.6 um, the command pins
at 28.9 to 56.1 um, and the data pins of lanes 2, 3 and ECC at 56.3 to
97.6 um, and the other subchannels repeat this at a pitch of 101.376 um
(run 29, commit ``784219c``).

The notch is left free for the PHY's PLL and master. The block places no
cell or wire in it, and its abstract has no cover over it. The PLL and
master must fit the notch and provide the eight PHY clocks and the four
PHY resets on the pins of the notch's top edge (section `Pin Map`_), at the
rates and with the reference given in section `Clocks`_. The block routes
on M1 to M7 inside the L, and the chip may route over it on the layers
above M7 only.

Pin Map
=======

The signal pins are listed by edge in the following table, grouped by
port family (run 29, commit ``784219c``). A span is the range of pin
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
     - x 3.036 to 11.964
     - M5
   * - north
     - ``dfi0_*``
     - 725
     - x 12.924 to 98.748
     - M5
   * - north
     - ``dfi1_*``
     - 725
     - x 102.108 to 199.932
     - M5
   * - north
     - ``dfi_clk_h``, ``dfi_clk_l``, ``rst_dfi_n``
     - 3
     - x 202.236 to 202.428
     - M5
   * - north
     - ``dfi2_*``
     - 725
     - x 203.292 to 300.636
     - M5
   * - north
     - ``dfi3_*``
     - 725
     - x 304.188 to 402.012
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
     - ``phy_clk_h0``, ``phy_clk_l0``, ``rst_phy_n0``
     - 3
     - x 406.908 to 407.484
     - M5
   * - notch top
     - ``phy_clk_h1``, ``phy_clk_l1``, ``rst_phy_n1``
     - 3
     - x 413.916 to 414.492
     - M5
   * - notch top
     - ``phy_clk_h2``, ``phy_clk_l2``, ``rst_phy_n2``
     - 3
     - x 420.924 to 421.500
     - M5
   * - notch top
     - ``phy_clk_h3``, ``phy_clk_l3``, ``rst_phy_n3``
     - 3
     - x 427.932 to 428.508
     - M5
   * - east
     - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 75
     - y 69.900 to 91.212
     - M4

The west edge and the notch's west side carry no pin. The scan and test
ports stand on the east edge of the short leg, above the notch, and not
on the notch's top edge as planned (section `Open Misses`_). North and
south pins are 0.024 um wide M5 shapes, the PHY clock and reset pins
0.120 um wide M5 shapes, and the scan pins M4 shapes.

Clocks
======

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
     - 1.000 ns
     - runs whenever the block is out of reset, and during ``rst_dfi_n``
   * - ``dfi_clk_l``
     - controller
     - 1.250 ns
     - runs while LOW is in use and through a switch to or from it
   * - ``phy_clk_h0`` to ``phy_clk_h3``
     - PHY PLL
     - 1.000 ns
     - same reference as ``dfi_clk_h``, any fixed phase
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
     - used only with ``test_mode`` at 1

The reference condition is an integration requirement in both ratios. Each
PHY clock must run at exactly the rate of the DFI clock of the same ratio,
from the same reference, at a phase that does not drift. The command
crossing, the write FIFO and the read FIFO accept any phase, but the fixed
command and write latency and the depth of the read FIFO rely on equal
rates. A drift shows as the ``CROSSING_SLIP`` or ``RDFIFO_OVERFLOW`` status
bit.

The insertion delay and spread of each clock port are given in the
following table, from the flat timing of both routed levels with
extracted parasitics (run 29, commit ``784219c``). Insertion is the late
arrival of the rising edge from the port to the clock pins of every
register and SRAM that the clock reaches in the mode, given from the
earliest to the latest sink. Spread is the difference between the two,
over the top's registers, the partition's flops and the SRAMs together.
The specification limits insertion to 600 ps and skew within a domain to
80 ps.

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
     - 465.8 to 534.6
     - 68.8
     - 265.7 to 301.7
     - 35.9
   * - ``dfi_clk_l``
     - low
     - 462.9 to 531.7
     - 68.8
     - 264.2 to 300.1
     - 35.9
   * - ``phy_clk_h0``
     - high
     - 507.1 to 560.5
     - 53.3
     - 307.7 to 340.1
     - 32.5
   * - ``phy_clk_h1``
     - high
     - 473.8 to 527.0
     - 53.3
     - 280.9 to 312.0
     - 31.2
   * - ``phy_clk_h2``
     - high
     - 434.9 to 489.0
     - 54.1
     - 254.4 to 285.6
     - 31.2
   * - ``phy_clk_h3``
     - high
     - 442.4 to 518.7
     - 76.3
     - 250.3 to 290.3
     - 40.0
   * - ``phy_clk_l0``
     - low
     - 505.8 to 559.1
     - 53.3
     - 306.7 to 339.1
     - 32.5
   * - ``phy_clk_l1``
     - low
     - 472.2 to 525.5
     - 53.3
     - 280.0 to 311.2
     - 31.2
   * - ``phy_clk_l2``
     - low
     - 433.7 to 487.9
     - 54.1
     - 253.7 to 284.9
     - 31.2
   * - ``phy_clk_l3``
     - low
     - 439.8 to 516.1
     - 76.3
     - 248.9 to 288.9
     - 40.0
   * - ``ring_clk``
     - high, low
     - 461.3 to 503.3
     - 42.0
     - 273.1 to 301.2
     - 28.1
   * - ``scan_clk``
     - scan
     - 633.0 to 756.0
     - 123.0
     - 384.6 to 439.1
     - 54.5
   * - ``scan_clk``
     - capture
     - 633.0 to 758.5
     - 125.5
     - 384.5 to 439.1
     - 54.6

In the scan mode and the capture setting ``scan_clk`` drives all six trees.
Within each tree its spread stays at most 76.3 ps at SS, while the trees
stand apart by up to 123.0 ps (run 29, commit ``784219c``). Its insertion
misses the 600 ps limit at SS (section `Open Misses`_).

The block switches between the HIGH and LOW clocks itself, in its own
glitch-free muxes, when the controller requests a frequency change. Both
clocks of a ratio pair must run from before the request until
``init_complete`` has risen again. ``rst_dfi_n`` forces every mux to the
HIGH side at once, so the HIGH clocks must run during and after it.

Port Budgets and Constraints
============================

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
       clock gates, signed off
   * - ``low``
     - ``low.sdc``
     - ``test_mode`` 0, ``scan_en`` 0, the HIGH clocks stopped at their
       clock gates, signed off
   * - ``scan``
     - ``scan.sdc``
     - ``test_mode`` 1, ``scan_en`` 1, every tree on ``scan_clk``, signed
       off
   * - capture
     - ``capture.sdc``
     - ``test_mode`` 1, ``scan_en`` 0, every tree on ``scan_clk``, timed
       by the flat timing script only

The port budgets are the share of the clock period left outside the block.
They are listed in the following table for the constraints at commit
``97605d5``, with the resulting external delay.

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
mean arrival of that clock, so the insertion delay of section `Clocks`_ is
not charged to it. The minimum input and output delays are 0. Inputs are
driven by ``BUFx4_ASAP7_75t_R`` and outputs see 5 fF. The raw resets are
asynchronous and have no budget. Inside the block they are bounded to
1.000 ns from the pin with no hold check. Note that ``ports.sdc`` takes
the reference register of each clock from procedures that the sign-off
command installs, so a chip flow without them must name the reference
pins itself.

Resets
======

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
     - the ring decoder and the shadow registers, which read 0 with no
       update pending. Requests are ignored and give no response while it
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

Register Ring
=============

The block is one stop of the chip's register ring, on ``ring_clk``. A
request takes one ring cycle and its response returns exactly six ring
cycles later, in request order, so up to six requests can be in flight.
``ring_in_addr[11:8]`` selects the top (0) or subchannel 0 to 3 (1 to 4).
The registers are listed in the Yambol-DFI Interface Specification,
section Register Map.

Every change of a delay or offset, at bring-up and later, takes effect
only through ``UPDATE``, and the controller sends no command on that
subchannel from the write of ``UPDATE`` until it reads 0. The ring
registers keep the values that a PHY reset clears, and the block reloads
them by itself.

Frequency Change
================

A frequency change always involves all four subchannels, because they
share the DFI clock. The controller drains every subchannel, waits the
drained wait, and raises all four ``dfi<c>_init_start`` in the same DFI
cycle with ``dfi<c>_freq_ratio`` set to the target. Each
``dfi<c>_init_complete`` falls and rises again within 16 cycles of the
slower clock (20 ns) of its own request. The rules and their outcomes are
given in the Yambol-DFI Interface Specification, section DFI Protocol.

For the chip, the clocks of both ratios must run through the whole switch,
from before the request until every ``init_complete`` has risen. A
``rst_dfi_n`` during a switch abandons it and returns the block to HIGH.

Scan
====

The block uses full scan with the kit's ``SDFH`` flops, shifted at
100 MHz on ``scan_clk`` with ``test_mode`` at 1 and ``scan_en`` at 1. The
36 chains are listed in the following table, from the scan chain reports
of the top (run 29, commit ``784219c``) and of the partition (run 27,
commit ``77bffe6``). Chain n runs from ``scan_in[n]`` to ``scan_out[n]``.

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
placement, so their order is fixed only in the hand-off netlist. The scan
shift of all 36 chains passed in simulation of the routed netlists of run
29 (commit ``784219c``).

The ports are used as follows. ``test_mode`` is 1 for the whole scan test
and switches every internal clock to ``scan_clk``. ``scan_en`` is 1 for
shift and 0 for capture, and every clock gate is open while it is 1. The
resets still reach the registers through their synchronizers, which then
run on ``scan_clk``. While ``test_mode`` is 1 the DFI, PHY and ring
outputs follow the scan flops behind them and carry no protocol meaning,
so the controller and the PHY must ignore them until a reset has been
applied with ``test_mode`` back at 0.

Shift is timed in sign-off. The capture cycle, with ``test_mode`` at 1 and
``scan_en`` at 0, is timed only by the project's flat timing script with
``capture.sdc``. It misses hold by 67.0 ps at SS and 60.8 ps at FF (run
29, commit ``784219c``), between the PHY and DFI domains inside
``u_subchannel3``. That hold is not repaired in the top's flow, so a
capture at the tester can fail on those paths (section `Open Misses`_).

Supply, IR Drop and Power
=========================

The supply pins are the block's M7 straps, where the chip grid lands. They
are listed in the following table (run 29, commit ``784219c``). The straps
over the short leg start at the notch's top edge. The off-pitch straps
stand in the channels between partitions and stop at about y = 70.5 um.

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
the chip grid must land on all of them. The measured drops are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 16 34

   * - Level
     - Share
     - VDD
     - VSS
     - Run, commit
   * - top
     - 1.2%
     - 1.11%
     - 1.04%
     - 29, ``784219c``
   * - partition
     - 0.8%
     - 0.12%
     - not recorded
     - 27, ``77bffe6``

Added together, the worst VDD drops of the two levels give at most 1.23%
of the rail below the strap voltage (runs 29 and 27, commits ``784219c``
and ``77bffe6``). The top's worst drop lies at the SRAMs
(``u_write_fifo2.u_sram1``, run 28, commit ``c0d602d``). Neither figure
is in the recorded sign-off figures, which hold no IR drop, so both are
taken from the run records.

The power of the whole block in the workload run (``test=workload``, in
the ``high`` mode at the typical corner) is 214.77 mW (run 29, commit ``784219c``), from the
figures line of its sign-off verdict. It counts each of the 20 SRAMs at a
set 3 mW and each partition at its own workload power. The partition's own
figure is 7.23 mW (run 27, commit ``77bffe6``). The breakdown into
internal, switching, leakage and macro power was not kept in the run
records, and the sign-off power report is not in the landed state, so it
is not available here.

Hand-off Views
==============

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
     - abstract of the top, with its pins, the M7 supply straps, a cover
       on M1 to M7 inside the L with a window around each pin, and none
       over the notch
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

The LEF and Liberty views of the landed state were written from the
routed top of run 29 (commit ``784219c``). No check at the chip level has
read the top's views yet.

SRAM Estimates
==============

The write FIFOs use 20 ``fakeregfile_64x64`` macros, for which the kit
gives only a typical Liberty view. Sign-off derates that view by 10% each
way at every corner. Every figure that rests on the macro is therefore an
estimate, namely the timing of the paths into and out of the SRAMs (the
SRAM-to-partition read path included), the 3 mW of each SRAM in the power
figure and the IR drop at the SRAMs, where the top's worst drop lies.

Open Misses
===========

The project's own checks still miss the targets listed in the following
table. Sign-off passes at both levels (run 27, commit ``77bffe6``, and
run 29, commit ``784219c``), and none of these misses is one of its
checks.

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - Miss
     - Measured
     - Target
     - Run, commit
   * - Top utilization
     - 34.3% placed, 29.0% at the floorplan, because the SRAMs stand
       upright and the strip grew from 30.24 to 45 um after global route
       overflowed on 10,568 edges (run 21, commit ``174d5d7``)
     - 52%
     - 28, ``1145b25``
   * - Long leg aspect
     - 3.63 to 1, from the same 45 um strip
     - about 5 to 1
     - 28, ``1145b25``
   * - SRAM orientation
     - R0, because turned R90 their pin rows left 3,942 router markers
     - R90
     - 03, ``e8f0edc``
   * - SRAM rows
     - one row of five per partition
     - two rows
     - 03, ``e8f0edc``
   * - SRAM pin edge
     - pins face west (R0)
     - south, towards the partition
     - 03, ``e8f0edc``
   * - Notch pins
     - 75 of 87 scan, test and PHY clock ports on the short leg's east
       edge
     - all on the notch's top edge
     - 29, ``784219c``
   * - PHY band height
     - partitions 3.78 um above the south edge, for a band of ten rows
       that holds the scan-mode hold padding of the PHY outputs
     - at most 3.0 um
     - 28, ``1145b25``
   * - ``scan_clk`` insertion
     - 675 to 756 ps at SS over the six trees, and a spread over all sinks
       of 374.1 ps at SS by the flow's report, while each tree stays within
       80 ps
     - 600 ps
     - 29, ``784219c``
   * - Flat timing, scan mode
     - hold -67.0 ps at SS and -60.8 ps at FF (TNS -0.57 and -1.15 ns)
       inside ``u_subchannel3``, which sign-off does not see because it
       times the partition by its views
     - hold at least 0
     - 29, ``784219c``
   * - Flat timing, capture
     - hold -67.0 ps at SS and -60.8 ps at FF (TNS -13.2 and -19.0 ns),
       from ``u_cmd_crossing.read_alive`` (PHY domain) to
       ``u_alive_sync.stage[0]`` (DFI domain) in ``u_subchannel3``, whose
       DFI flops receive ``scan_clk`` 69 ps after its PHY flops. A repair
       in the flow asked for 18,288 hold cells and stopped at its cap.
     - hold at least 0
     - 29, ``784219c``
