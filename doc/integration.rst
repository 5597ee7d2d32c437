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
Interface Specification. These notes list what the chip must provide and
what it receives.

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

The block switches between the HIGH and LOW clocks itself, in its own
glitch-free muxes, when the controller requests a frequency change. Both
clocks of a ratio pair must run from before the request until
``init_complete`` has risen again. ``rst_dfi_n`` forces every mux to the
HIGH side at once, so the HIGH clocks must run during and after it.

Resets
======

The block has six raw resets, all active low: ``rst_dfi_n`` from the
controller's side, ``rst_phy_n0`` to ``rst_phy_n3`` from the PHY, and
``rst_ring_n`` from the register ring. Each may be asserted asynchronously
and alone, in any order, at any time. Each domain enters reset on its
second clock edge after the assertion and leaves it on its fourth edge
after the release, so the clocks of a domain must run while its reset is
asserted and released. ``rst_dfi_n`` resets every subchannel and returns the
block to HIGH. ``rst_phy_n<c>`` resets subchannel c on both of its sides.
``rst_ring_n`` resets the ring registers and leaves traffic and the delays
in use untouched.

After any reset of a subchannel, ``dfi<c>_init_complete`` rises once every
release has been synchronized, the delays and offsets have been reloaded
from the ring registers and the command crossing has restarted, within
100 ns of the last release while ``ring_clk`` runs. The controller then
holds 64 write credits. Traffic in flight when a reset is asserted is lost,
and the controller discards its outstanding reads.

In test mode the partitions' registers take the raw resets directly, so the
tester controls them without the unscanned reset synchronizers.

Register Ring
=============

The block is one stop of the chip's register ring, on ``ring_clk``. A
request takes one ring cycle and its response returns exactly six ring
cycles later, in request order, so up to six requests can be in flight. The
ring pins and ``ring_clk`` are at the west end of the north edge.
``ring_in_addr[11:8]`` selects the top (0) or subchannel 0 to 3 (1 to 4).

At bring-up, and again after a ring reset, software writes the write and
read delays and offsets of both ranks of each subchannel, writes 1 to
``UPDATE`` and waits until ``UPDATE`` reads 0 before the controller sends
traffic on that subchannel. The same wait applies to every later update,
during which the controller issues no command. The ring registers keep the
values a PHY reset clears, and the block reloads them by itself.

Scan
====

The block uses full scan with the kit's ``SDFH`` flops, shifted at
100 MHz on ``scan_clk``. The scan ports are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Port
     - Use
   * - ``test_mode``
     - 1 for the whole scan test. It switches every internal clock to
       ``scan_clk``. The resets still reach the registers through their
       synchronizers, which run on ``scan_clk`` too.
   * - ``scan_en``
     - 1 for shift, 0 for capture. Every clock gate is open while it is 1.
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - 36 chains of at most 1,000 flops. Chains 0 to 3 belong to the top,
       and chains 4+8c to 11+8c to partition c.

While ``test_mode`` is 1 the DFI, PHY and ring outputs follow the scan
flops behind them and carry no protocol meaning, so the controller and
the PHY must ignore them until a reset has been applied with
``test_mode`` back at 0.

Each chain stays on one clock tree and passes a lockup latch where it must
cross trees. The clock-mux select synchronizers and the reset synchronizers
are not scanned. The chains are stitched by location after placement, so
their order is fixed only in the hand-off netlist and its scan definition.
Shift is timed in sign-off. The capture cycle is timed by the project's
flat timing script with ``test_mode`` at 1 and ``scan_en`` at 0
(``constraints/dfi_gearbox/capture.sdc``). Its hold between the trees is
not yet repaired in the top's flow, and the pending list carries it.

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
     - abstract of the top, with its pins, the M7 supply straps and
       routing obstructions
   * - Liberty
     - timing models of the top at the slow, typical and fast corners
   * - Netlist
     - the routed gate-level netlist with the partitions, after scan
       stitching
   * - SPEF
     - extracted parasitics of the top and of the partition
   * - SDC
     - the constraints of the modes ``high``, ``low`` and ``scan``

Figures that rest on the SRAM's typical-only model, or on a partition
abstract, are estimates and are marked as such in the run records.

Placement
=========

The block is placed with its south edge against the PHY strip, so that the
``phy<c>_`` pins of each subchannel, which stand on the south edge of its
partition, face that subchannel's data and command lanes. Subchannel 0 is
at the west end. Within a subchannel the lanes run west to east as lane 0,
lane 1, command, lane 2, lane 3 and ECC, with the CA pins in the middle.
The PHY's PLL and master go into the notch at the south-east corner. The
PHY clocks, the PHY resets and the scan ports enter on the top edge of the
notch, from its inner corner eastward, which keeps the PHY clock routes from
the PLL short. The DFI pins of each subchannel lie on the north edge above
its partition, and ``dfi_clk_h``, ``dfi_clk_l`` and ``rst_dfi_n`` above the
middle of the edge.

The block routes on M1 to M7. The chip may route over it on the layers
above M7 only.

Supply Pins
===========

The supply pins are the block's M7 straps for VDD and VSS, where the chip
grid lands. The static IR-drop budget of the block is 2% of 0.63 V per
rail, counted from those pins: 1.2% in the top's grid and 0.8% inside each
partition. The chip grid's own drop is outside this budget. The top's
analysis counts 3 mW for each of the 20 SRAMs and each partition's power
from its workload run. The power figure of the whole block comes from the
runs.
