======================================
Yambol-DFI Interface Specification
======================================

1 Design
========

Yambol-DFI connects one memory controller to four DDR5 PHY subchannels. Each
subchannel has a DFI port on the north edge of the block and a PHY port on
the south edge. A register ring carries configuration and status. The top
level ``dfi_gearbox`` instantiates the hardened partition ``dfi_subchannel``
four times, and the ports of both levels are given here. The derivations
behind the numbers are in the Yambol-DFI Specification.

The DFI clock is the muxed ``dfi_clk_h`` in HIGH (1.000 ns, ratio 1:4) and
the muxed ``dfi_clk_l`` in LOW (1.250 ns, ratio 1:2). The PHY clock of
subchannel c is the muxed ``phy_clk_h<c>`` or ``phy_clk_l<c>`` at the same
rate. In the tables, *dfi*, *phy* and *ring* name these clocks and ``<c>`` is
the subchannel, 0 to 3.

2 Word Layout
=============

DFI and PHY data words use one layout. Lane l (0 to 3 data, 4 ECC) and beat
b (0 to 7) occupy bits ``[l*64 + b*8 +: 8]``, so each 64-bit lane slice is
one SRAM word (for example, lane 2 beat 5 is bits 167 to 160). DFI phase N
carries beats 2N and 2N+1. In LOW only beats 0 to 3 of each lane are used.
Beats 4 to 7 are ignored on input and are 0 on output, and the phases p2 and
p3 are unused.

The per-beat enables ``phy<c>_wrdata_en`` use bit ``l*8 + b`` for beat b of
lane l. A rank is encoded one-hot on two bits, ``2'b01`` for rank 0 and
``2'b10`` for rank 1.

3 Top Ports
===========

3.1 Clocks, Resets and Test
---------------------------

The clock, reset and test ports of ``dfi_gearbox`` are listed in the
following table. All resets are active low and asserted asynchronously.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 14 40

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``dfi_clk_h``
     - in
     - 1
     - clock
     - DFI clock for HIGH, 1.000 ns, from the controller
   * - ``dfi_clk_l``
     - in
     - 1
     - clock
     - DFI clock for LOW, 1.250 ns, from the controller
   * - ``phy_clk_h0`` to ``phy_clk_h3``
     - in
     - 1 each
     - clock
     - PHY clock of subchannel c for HIGH, 1.000 ns, from the PHY PLL
   * - ``phy_clk_l0`` to ``phy_clk_l3``
     - in
     - 1 each
     - clock
     - PHY clock of subchannel c for LOW, 1.250 ns, from the PHY PLL
   * - ``ring_clk``
     - in
     - 1
     - clock
     - register ring clock, 5.000 ns
   * - ``scan_clk``
     - in
     - 1
     - clock
     - scan clock, 10.000 ns, replaces every clock when ``test_mode`` is 1
   * - ``rst_dfi_n``
     - in
     - 1
     - async
     - reset of the DFI domain and, through the crossings, of every
       subchannel
   * - ``rst_phy_n0`` to ``rst_phy_n3``
     - in
     - 1 each
     - async
     - reset of the PHY domain of subchannel c and of both sides of its
       crossings
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - reset of the ring domain
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan only
   * - ``scan_en``
     - in
     - 1
     - scan
     - 1 for scan shift
   * - ``scan_in``
     - in
     - 36
     - scan
     - chains 0 to 3 are the top's own, chains 4+8c to 11+8c those of
       partition c
   * - ``scan_out``
     - out
     - 36
     - scan
     - chain outputs, tied 0 in the RTL and connected when the chains are
       stitched after placement

3.2 DFI
-------

The DFI ports of subchannel c are listed in the following table. All
signals are active high. N is the phase, 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 8 46

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``dfi<c>_address_pN``
     - in
     - 14
     - dfi
     - CA of DRAM-clock phase N
   * - ``dfi<c>_cs_pN``
     - in
     - 2
     - dfi
     - rank select of phase N, asserted in every cycle of a command
   * - ``dfi<c>_wrdata_en_pN``
     - in
     - 1
     - dfi
     - beats 2N and 2N+1 of a write word follow
   * - ``dfi<c>_rddata_en_pN``
     - in
     - 1
     - dfi
     - read data of phase N expected
   * - ``dfi<c>_wrdata_cs``
     - in
     - 2
     - dfi
     - rank of this cycle's write enables
   * - ``dfi<c>_rddata_cs``
     - in
     - 2
     - dfi
     - rank of this cycle's read enables
   * - ``dfi<c>_wrdata``
     - in
     - 320
     - dfi
     - write word, one cycle after its enables
   * - ``dfi<c>_rddata``
     - out
     - 320
     - dfi
     - read word
   * - ``dfi<c>_rddata_valid``
     - out
     - 4
     - dfi
     - bit N: beats 2N and 2N+1 of ``dfi<c>_rddata`` are valid
   * - ``dfi<c>_wrdata_credit``
     - out
     - 1
     - dfi
     - one write-FIFO credit returned in each cycle it is 1
   * - ``dfi<c>_init_start``
     - in
     - 1
     - dfi
     - frequency-change request, a level held until ``init_complete`` rises
   * - ``dfi<c>_freq_ratio``
     - in
     - 2
     - dfi
     - target ratio with ``init_start``, 2'b10 for 1:4 (HIGH), 2'b01 for 1:2
       (LOW)
   * - ``dfi<c>_init_complete``
     - out
     - 1
     - dfi
     - subchannel ready, its DFI inputs are accepted while it is 1

3.3 PHY
-------

The PHY ports of subchannel c are listed in the following table. N is the
DRAM-clock slot, 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 8 46

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``phy<c>_ca_sN``
     - out
     - 14
     - phy
     - CA of slot N
   * - ``phy<c>_cs_sN``
     - out
     - 2
     - phy
     - chip select of slot N, on the first cycle of a command only
   * - ``phy<c>_ca_par``
     - out
     - 4
     - phy
     - bit N: even parity of ``phy<c>_ca_sN``
   * - ``phy<c>_wrdata``
     - out
     - 320
     - phy
     - shifted write word
   * - ``phy<c>_wrdata_en``
     - out
     - 40
     - phy
     - bit l*8+b: beat b of lane l is driven
   * - ``phy<c>_wrdata_cs``
     - out
     - 2
     - phy
     - rank of the write word leaving now, 0 when no beat is driven
   * - ``phy<c>_rddata_en``
     - out
     - 4
     - phy
     - read window, bit N for phase N
   * - ``phy<c>_rddata_cs``
     - out
     - 2
     - phy
     - rank of the read window, 0 when no window is open
   * - ``phy<c>_rddata``
     - in
     - 320
     - phy
     - read word from the PHY

3.4 Ring
--------

The ring ports are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 8 46

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - request in this cycle
   * - ``ring_in_write``
     - in
     - 1
     - ring
     - 1 write, 0 read
   * - ``ring_in_addr``
     - in
     - 12
     - ring
     - [11:8] target (0 top, 1 to 4 subchannel 0 to 3), [7:0] register
   * - ``ring_in_wdata``
     - in
     - 32
     - ring
     - write data
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - response, six ring cycles after its request
   * - ``ring_out_rdata``
     - out
     - 32
     - ring
     - read data, 0 for writes and unmapped addresses

4 Partition Ports
=================

The ports of ``dfi_subchannel`` other than its PHY ports are listed in the
following table. The DFI side connects to the top's port registers and
``freq_switch``, and the write FIFO ports to the top's ``write_fifo``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 8 46

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``dfi_clk``, ``phy_clk``, ``ring_clk``
     - in
     - 1 each
     - clock
     - muxed DFI clock, the subchannel's muxed PHY clock, ring clock
   * - ``rst_dfi_n``, ``rst_phy_n``, ``rst_ring_n``
     - in
     - 1 each
     - async
     - raw resets, synchronized inside the partition
   * - ``scan_en``
     - in
     - 1
     - static, scan
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan
     - the partition's eight chains, outputs tied 0 in the RTL
   * - ``dfi_address_p0`` to ``p3``
     - in
     - 14 each
     - dfi
     - CA phases from the top's port registers
   * - ``dfi_cs_p0`` to ``p3``
     - in
     - 2 each
     - dfi
     - rank selects of the phases
   * - ``dfi_wrdata_en_p0`` to ``p3``, ``dfi_rddata_en_p0`` to ``p3``
     - in
     - 1 each
     - dfi
     - write and read enables of the phases
   * - ``dfi_wrdata_cs``, ``dfi_rddata_cs``
     - in
     - 2 each
     - dfi
     - ranks of the write and read enables
   * - ``dfi_rddata``
     - out
     - 320
     - dfi
     - aligned read word, to the top's output registers
   * - ``dfi_rddata_valid``
     - out
     - 4
     - dfi
     - phase enables of that word
   * - ``dfi_ratio_low``
     - in
     - 1
     - dfi
     - 1 in LOW, changes only while the subchannel is drained during a
       switch
   * - ``dfi_restart``
     - in
     - 1
     - dfi
     - one-cycle pulse from ``freq_switch``, restarts the command crossing
   * - ``dfi_ready``
     - out
     - 1
     - dfi
     - every domain released, working copy loaded, crossing running
   * - ``dfi_idle``
     - out
     - 1
     - dfi
     - crossing, pipes, shifter, aligner and read FIFO empty, synchronized
       into the DFI clock
   * - ``wrfifo_pop``
     - out
     - 1
     - phy
     - one cycle per word to pop, registered
   * - ``wrfifo_data``
     - in
     - 320
     - phy
     - SRAM read data, captured two edges after the pop is launched
   * - ``ring_in_valid``, ``ring_in_write``
     - in
     - 1 each
     - ring
     - segment request from ``ring_decoder``
   * - ``ring_in_addr``
     - in
     - 8
     - ring
     - register address
   * - ``ring_in_wdata``
     - in
     - 32
     - ring
     - write data
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - response, two ring cycles after the segment request
   * - ``ring_out_rdata``
     - out
     - 32
     - ring
     - read data, 0 for writes and unmapped addresses

The write FIFO timing is as follows. The partition launches ``wrfifo_pop``
at PHY edge k. The top reads the five SRAMs at edge k+1 with the read
pointer as address and advances the pointer, and the partition captures
``wrfifo_data`` at edge k+2. ``wrfifo_data`` is free in other cycles.

The partition's PHY ports pass straight to the top's ``phy<c>_`` pins and
are listed in the following table. Their meanings are those of the top's
PHY ports.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 8 46

   * - Name
     - Dir
     - Width
     - Clock
     - Top pin
   * - ``phy_ca_s0`` to ``phy_ca_s3``
     - out
     - 14 each
     - phy
     - ``phy<c>_ca_s0`` to ``phy<c>_ca_s3``
   * - ``phy_cs_s0`` to ``phy_cs_s3``
     - out
     - 2 each
     - phy
     - ``phy<c>_cs_s0`` to ``phy<c>_cs_s3``
   * - ``phy_ca_par``
     - out
     - 4
     - phy
     - ``phy<c>_ca_par``
   * - ``phy_wrdata``
     - out
     - 320
     - phy
     - ``phy<c>_wrdata``
   * - ``phy_wrdata_en``
     - out
     - 40
     - phy
     - ``phy<c>_wrdata_en``
   * - ``phy_wrdata_cs``
     - out
     - 2
     - phy
     - ``phy<c>_wrdata_cs``
   * - ``phy_rddata_en``
     - out
     - 4
     - phy
     - ``phy<c>_rddata_en``
   * - ``phy_rddata_cs``
     - out
     - 2
     - phy
     - ``phy<c>_rddata_cs``
   * - ``phy_rddata``
     - in
     - 320
     - phy
     - ``phy<c>_rddata``

5 DFI Protocol
==============

5.1 Normal Operation
--------------------

The subchannel accepts its DFI inputs in every cycle in which the
controller sees ``dfi<c>_init_complete`` at 1 on the pin, including the
first such cycle, and ignores them in every other cycle. The block decodes
no command except for the chip selects and CA[1]. The offsets the
controller chooses between a command, its write enables and its read
enables (``tphy_wrlat`` and ``trddata_en``) are kept exactly, because all
three travel together. A command leaves on the PHY slots 9 to 10 DFI cycles
after the cycle in which it was presented, at a phase that is fixed from
one restart of the crossing to the next.

**Writes.** A word is pushed for every DFI cycle in which any
``wrdata_en`` bit is set, and the controller presents that word on
``dfi<c>_wrdata`` in the next DFI cycle (``tphy_wrdata`` = 1). The word is
taken whole. Beats of phases whose enable was 0 are not sent to the PHY.
The word leaves on ``phy<c>_wrdata`` in the same PHY cycle as a command
presented in its enable cycle, plus the rank's write delay, with each lane
moved by the rank's write offset.

**Credits.** The controller holds 64 write credits each time
``dfi<c>_init_complete`` rises, after a reset or a frequency change. It
spends one credit for every DFI cycle with a ``wrdata_en`` bit set, and
gets one back in every cycle in which ``dfi<c>_wrdata_credit`` is 1. A
credit returns after its word has been read from the write FIFO.
``dfi<c>_wrdata_credit`` is 0 in every cycle in which
``dfi<c>_init_complete`` is 0.

**Reads.** Read words arrive on ``dfi<c>_rddata`` in the order of the
read enables, with ``dfi<c>_rddata_valid`` set to the phase enables of the
window. Beats of phases not enabled are 0. There is no back-pressure, and
the read latency is not fixed, so the controller takes data by its valid
bits. A read word is presented 16 or 17 DFI cycles (HIGH) or 17 or 18 DFI
cycles (LOW) after its read enable, plus the rank's read delay.

5.2 Controller Rules
--------------------

The controller must keep every rule in the following table. B is the
number of beats per lane in a word, 8 in HIGH and 4 in LOW. WRDLY, RDDLY,
WROFF and RDOFF are the values in force in the PHY working copy.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Rule
     - Requirement
   * - Credits
     - At most 64 write words outstanding, counted by the credits above.
   * - Write data
     - ``tphy_wrdata`` = 1.
   * - Rank select
     - ``dfi<c>_wrdata_cs`` is one-hot in every cycle with a
       ``wrdata_en`` bit set, and ``dfi<c>_rddata_cs`` in every cycle with
       an ``rddata_en`` bit set, so each DFI word belongs to one rank.
   * - Chip select
     - ``dfi<c>_cs_pN`` is asserted on every cycle of a command, both
       cycles of a two-cycle command included. A two-cycle command has
       CA[1] = 0 on its first cycle.
   * - Write rank switch
     - From the last DFI cycle with a write enable of rank A to the first
       with a write enable of rank B, at least
       tphy_wrcsgap(A to B) = max(1, WRDLY[A] − WRDLY[B] + ⌈WROFF_A/B⌉ + 1)
       DFI cycles, where WROFF_A is the largest write offset of rank A.
   * - Read rank switch
     - From the last DFI cycle with a read enable of rank A to the first
       with a read enable of rank B, at least
       tphy_rdcsgap(A to B) = max(1, RDDLY[A] − RDDLY[B] + ⌈RDOFF_A/B⌉ + 1)
       DFI cycles, where RDOFF_A is the largest read offset of rank A.
   * - Configuration update
     - No command and no enable from the ring write of ``UPDATE.apply``
       until ``UPDATE.pending`` reads 0.
   * - Frequency change
     - All four ``init_start`` are raised in the same DFI cycle, each with
       ``freq_ratio`` set to the target, no earlier than
       W = 22 + max(WRDLY[0], WRDLY[1], RDDLY[0], RDDLY[1]) DFI cycles
       after the last cycle with a command or an enable, and only while all
       four ``init_complete`` are 1. By then all 64
       credits are back and every read word has arrived. No command or
       enable is issued from the raising of ``init_start`` until
       ``init_complete`` rises. ``init_start`` is held until
       ``init_complete`` rises and then lowered.
   * - LOW phases
     - In LOW, ``address``, ``cs``, ``wrdata_en`` and ``rddata_en`` of the
       phases p2 and p3 are 0.
   * - Clock reference
     - ``phy_clk_h<c>`` shares the reference of ``dfi_clk_h``, and
       ``phy_clk_l<c>`` shares the reference of ``dfi_clk_l``, at the same
       rate and a fixed, unknown phase.

The rank-switch gaps are the block's own minimums, to which DRAM timing
between ranks may add.

5.3 Frequency Change
--------------------

A change always involves all four subchannels. ``freq_switch`` starts the
switch when all four requests are seen and every subchannel is drained.
For requests raised after the drained wait, ``init_complete`` of every
subchannel falls three DFI cycles after ``init_start`` was raised and rises
again within 16 cycles of the slower clock (20 ns) of its own
``init_start``, after 14 cycles (15 when a synchronizer resolves late). A request for the ratio already in force re-initializes
only that subchannel, without a switch and without waiting for the others.
A ``freq_ratio`` code other than 2'b10 and 2'b01 is taken as a request for
the ratio in force. After ``rst_dfi_n`` the ratio is HIGH.

6 PHY-Edge Behaviour
====================

**Slots.** In HIGH, ``phy<c>_ca_sN`` is ``dfi<c>_address_pN`` of one DFI
word for N = 0 to 3. In LOW, slots 0 and 1 carry phases p0 and p1, and
slots 2 and 3 are 0 in CA, chip select and parity outside the window below.
Every slot carries its CA whether or not a chip select is asserted, except
from the raising of ``dfi<c>_init_start`` until ``dfi<c>_init_complete``
rises (below).

**Frequency change and re-initialization.** From the raising of
``dfi<c>_init_start`` until ``dfi<c>_init_complete`` rises, no chip
select, write or read enable or rank is driven, and CA and write data are
free, in LOW slots 2 and 3 as well, and each slot's parity is the XOR of
its CA.

**Chip select.** A slot whose chip select is asserted and whose CA[1] is 0
opens a two-cycle command, unless it is itself the second cycle of one. The
next slot is its second cycle and gets no chip select. After the last slot
in use (slot 3 in HIGH, slot 1 in LOW) the next slot is slot 0 of the next
word. Every other slot keeps the chip select it was given, as a one-cycle
command.

**Parity.** ``phy<c>_ca_par[N]`` is the XOR of the 14 bits of
``phy<c>_ca_sN``, in every slot.

**Write data.** A write word of rank r leaves WRDLY[r] PHY cycles after the
commands presented in its enable cycle. Lane l of the word is moved
WROFF[r][l] beats later in that lane's beat stream, so beat b of output
word n carries stream beat n·B + b − WROFF[r][l], and a lane with a
non-zero offset spills into up to ⌈WROFF/B⌉ following words.
``phy<c>_wrdata_en`` bit l*8+b is 1 exactly where a beat of an enabled
phase lands, data bits of other beats are 0, and ``phy<c>_wrdata_cs``
carries the rank in every cycle with an enabled beat.

**Read window.** ``phy<c>_rddata_en`` carries the read enables of a DFI
word RDDLY[r] PHY cycles after the commands presented with them, and
``phy<c>_rddata_cs`` their rank. The PHY presents the data of a window on
``phy<c>_rddata`` in the cycle in which ``phy<c>_rddata_en`` shows it,
between the edge that launches the window and the next edge, with lane l's
beats RDOFF[r][l] beats later in that lane's beat stream. The block samples
``phy<c>_rddata`` at every PHY edge and removes each lane's offset before
the read FIFO.

7 Register Ring
===============

The ring carries one request per ring cycle at most. A request is presented
for one cycle with ``ring_in_valid`` at 1. Its response has
``ring_out_valid`` at 1 exactly six ring cycles later (RING_LATENCY = 6),
and responses come back in request order, for writes as well as reads and
for every address. ``ring_in_addr[11:8]`` selects the target (0 top, 1 to 4
subchannel 0 to 3). Targets 5 to 15 and unmapped registers read 0 and
ignore writes. Requests take effect in order, so a read returns the value
of every earlier write. While ``rst_ring_n`` is asserted and for four (at
most five) ring cycles after its release, requests are ignored and give no
response.

8 Register Map
==============

Registers are 32 bits wide. The ring address of a register is its target
in ``ring_in_addr[11:8]`` and its number in ``ring_in_addr[7:0]``, so
``WR_DELAY`` of subchannel 2 is at 0x301. Bits not listed read 0 and
ignore writes. Access types are RW (read and write), RO (read only, writes
ignored), W1C (sticky, write 1 to clear) and W/R for ``UPDATE``, whose
write requests a transfer and whose read returns the pending bit. The
Reset column gives the value after the reset that clears the register.
The shadow registers, ``UPDATE`` and the ring decoder are reset by
``rst_ring_n``. The sticky bits are held in the PHY domain and are cleared
by ``rst_dfi_n`` or by the ``rst_phy_n<c>`` of their subchannel, not by
``rst_ring_n``.

8.1 Subchannel Segment
----------------------

The registers of each subchannel (targets 1 to 4) are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 8 16 22 8 14 32

   * - Addr
     - Name
     - Fields
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ID
     - [31:0]
     - RO
     - 0x59444649
     - identifies a subchannel segment
   * - 0x01
     - WR_DELAY
     - [4:0] rank 0, [12:8] rank 1
     - RW
     - 0
     - shadow of the write enable delay WRDLY, 0 to 31 PHY cycles, used
       only after ``UPDATE``
   * - 0x02
     - RD_DELAY
     - [4:0] rank 0, [12:8] rank 1
     - RW
     - 0
     - shadow of the read window delay RDDLY, 0 to 31 PHY cycles, used
       only after ``UPDATE``
   * - 0x03
     - WR_OFFSET_R0
     - [3l+2:3l] lane l, l = 0 to 4
     - RW
     - 0
     - shadow of the write offset WROFF of rank 0, 0 to 7 beats per lane
       (lane 4 is ECC), used only after ``UPDATE``
   * - 0x04
     - WR_OFFSET_R1
     - as above
     - RW
     - 0
     - shadow of the write offset of rank 1, used only after ``UPDATE``
   * - 0x05
     - RD_OFFSET_R0
     - as above
     - RW
     - 0
     - shadow of the read offset RDOFF of rank 0, 0 to 7 beats per lane,
       used only after ``UPDATE``
   * - 0x06
     - RD_OFFSET_R1
     - as above
     - RW
     - 0
     - shadow of the read offset of rank 1, used only after ``UPDATE``
   * - 0x07
     - UPDATE
     - [0] apply (write), pending (read)
     - W/R
     - 0
     - a write with bit 0 at 1 starts a transfer of all six shadows into
       the PHY working copy. A read returns the pending bit, which is 1
       from that write until the transfer handshake has closed, also
       across a ring reset, and from a PHY-side reset until the reload has
       loaded the working copy. A write with bit 0 at 0 has no effect.
   * - 0x08
     - STATUS
     - [0] DOUBLE_POP, [1] CROSSING_SLIP, [2] RDFIFO_OVERFLOW
     - W1C
     - 0
     - sticky error bits. A write of 1 clears a bit through a handshake
       into the PHY domain, and the bit reads 0 from that write until the
       handshake has closed.

Registers 0x01 to 0x06 are shadows, which read back what was written and
take effect only through ``UPDATE``. The update handshake runs as
follows.

1. A write of 1 to ``UPDATE[0]`` raises a request in the ring domain, and
   ``UPDATE[0]`` reads 1 from then on.
2. As soon as no earlier transfer is in flight, the ring side copies all
   six shadows into a transfer copy in one ring cycle and raises the
   transfer request to the PHY side. The copy stays unchanged until the
   PHY side has acknowledged it. A shadow written after the copy was made
   is not taken.
3. The PHY side applies all delays and offsets of both ranks from the copy
   in one cycle, the first in which the subchannel's command and data path
   is empty, and raises its acknowledge.
4. The ring side lowers its request when the acknowledge arrives, the PHY
   side then lowers the acknowledge, and ``UPDATE[0]`` reads 0 once the
   lowered acknowledge has been seen in the ring domain.

A write of 1 while a transfer is waiting to start merges with it. A write
of 1 while a transfer is in flight starts a second transfer after the
first, with the shadows as they are then. After every PHY-side reset
(``rst_dfi_n`` or ``rst_phy_n<c>``) the working copy is 0 and the PHY side
asks for a reload, which the ring side answers with the same transfer from
the shadows. ``UPDATE[0]`` reads 1 during the reload, and
``dfi<c>_init_complete`` stays 0 until it is done. If the ring domain is in
reset as well, the reload waits for its release and loads the shadows'
reset values.

The status bits are set as follows. ``DOUBLE_POP`` is set when the delayed
write enables of both ranks pop the write FIFO in the same cycle.
``CROSSING_SLIP`` is set when the command crossing's fill stays more than
one entry away from its start offset, or has moved one entry each way, for
31 PHY cycles in a row. A slip of a single entry is not seen.
``RDFIFO_OVERFLOW`` is set when the read FIFO's read side finds an entry
written on a later pass than its own. Both of the last two happen only
when the clock reference condition is broken. A write of 1 to a status bit
is held in the ring domain until no earlier clear is in flight, and is
then sent to the PHY side with a four-phase handshake. The PHY side clears
the bits once, in the cycle in which the request arrives, and an event in
that same cycle or later sets the bit again.

8.2 Top
-------

The top's registers (target 0) are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 16 22 8 14 32

   * - Addr
     - Name
     - Fields
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ID
     - [31:0]
     - RO
     - 0x59444647
     - identifies the top
   * - 0x01
     - FREQ
     - [1:0] ratio code, [4] switch in progress
     - RO
     - 0x00000002
     - ratio in force (2'b10 HIGH, 2'b01 LOW), HIGH after ``rst_dfi_n``.
       The code takes the target ratio when a switch starts, and [4] stays
       1 until every subchannel has restarted. [4] is also 1 while a
       re-initialization runs.
   * - 0x02
     - FIFO_STATUS
     - [c] EMPTY_POP of subchannel c
     - W1C
     - 0
     - sticky, set when the write FIFO of subchannel c is popped while
       empty. A write of 1 clears the bit through a handshake into that
       subchannel's PHY domain, and the bit reads 0 from that write until
       the handshake has closed.
   * - 0x03
     - INIT_STATUS
     - [c] ``init_complete`` of subchannel c
     - RO
     - 0
     - copy of the four ``init_complete`` pins

``FREQ``, ``FIFO_STATUS``, ``INIT_STATUS`` and ``STATUS`` are synchronized
into the ring clock and show a change two to three ring cycles after it
happens. The ratio code and ``FREQ[4]`` cross as one Gray-coded pair, so a
read never shows the target code with [4] at 0 before the restart. The clear of a ``FIFO_STATUS`` bit works as that of a ``STATUS``
bit, with the request held in the ring decoder and the flag in the write
FIFO's PHY side.

9 Concurrent Events
===================

The following table gives the outcome wherever two requests or events can
meet on one register or resource, and the outcome of each protocol
violation that the block can see.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Events
     - Outcome
   * - Ring write of 1 to a ``STATUS`` or ``FIFO_STATUS`` bit and a new
       event of that bit in the same cycle
     - The event wins and the bit stays 1. The clear acts once, in the PHY
       cycle in which its request arrives, and events in any later cycle
       set the bit again.
   * - Read of a sticky bit after a write 1 to clear it
     - The bit reads 0 until the clear handshake has closed, also if a new
       event set it meanwhile, and it then reads the new value.
   * - Write of 1 to ``UPDATE[0]`` while ``pending`` is 1
     - If the earlier transfer has not started, the two requests merge.
       Otherwise a second transfer follows the first, with the shadows as
       they are when it starts. ``pending`` stays 1 until the last transfer
       is applied.
   * - Shadow write while ``pending`` is 1
     - The order is free. A write that lands before the transfer starts is
       taken, a later one is not. Software writes ``UPDATE[0]`` again after
       changing a shadow.
   * - ``rst_ring_n`` during a transfer
     - The transfer completes with the values copied at its start, and
       ``UPDATE.pending`` reads 1 until it has been applied. A sticky-bit
       clear that has been sent to the PHY side completes in the same way.
       An ``UPDATE.apply`` or a clear that was still waiting for an earlier
       handshake to close is dropped.
   * - Commands while ``pending`` is 1 (rule broken)
     - The transfer waits until the path is empty between two commands and
       is then applied. No enable is stranded or repeated, but the gaps the
       controller used may no longer hold.
   * - ``init_start`` lowered and raised again while a switch is in
       progress (rule broken)
     - A held request counts once. A new request for the ratio now in force
       restarts that subchannel's crossing again after the switch, and
       ``init_complete`` rises after that restart. A new request for the
       other ratio waits until all four subchannels request it.
   * - ``init_start`` of the four subchannels in different cycles, or
       before the drained wait (rule broken)
     - The switch starts when the last request is seen and every subchannel
       is drained. Each switch time is still counted from its own request
       and can exceed 16 slow cycles.
   * - Pop and push of the same write FIFO entry
     - Cannot happen while the credits are kept, because a credit returns
       only after its entry has been read, and an entry is read at least
       four PHY cycles after its write. A push without a credit overwrites
       the oldest unread word and sets no bit.
   * - Double pop (delayed write enables of both ranks in one cycle)
     - ``DOUBLE_POP`` is set. One word is popped and leaves with the phase
       enables of both ranks merged under rank 1. Every later pop then takes
       the word meant for the pop before it, and one word stays in the FIFO
       so it never drains. Only ``rst_dfi_n`` or ``rst_phy_n<c>`` recovers
       the subchannel.
   * - Pop of the empty write FIFO
     - ``FIFO_STATUS[c]`` is set. The read pointer stays, the SRAMs return
       the stale contents of that entry, which leave with the enables, and
       no credit returns. Later pops take the words pushed after it.
   * - Push into a read FIFO entry not yet read (overflow)
     - ``RDFIFO_OVERFLOW`` is set. The newer word is delivered in place of
       the overwritten one. With equal clock rates this cannot happen.
   * - Two-cycle command starting in the last phase of a word (p3 in HIGH,
       p1 in LOW)
     - Its second cycle is phase p0 of the next DFI word, which carries it
       with its chip select asserted. ``phy<c>_cs_s0`` of that word is 0.
   * - Command or enable in phase p2 or p3 in LOW (rule broken)
     - CA and chip select are dropped, since slots 2 and 3 are 0. A write
       enable there still pushes and pops its word, but no beat is sent. A
       read enable there appears on ``phy<c>_rddata_en[3:2]`` and returns no
       data.
   * - Write rank switch shorter than ``tphy_wrcsgap`` (rule broken)
     - Pops in the same cycle give a double pop. Pops out of order send
       words to the wrong rank and set no bit. Where the spill of one rank
       meets the next rank's word, the older rank's beats are dropped, so no
       output word carries two ranks.
   * - Read rank switch shorter than ``tphy_rdcsgap`` (rule broken)
     - Windows of both ranks in one cycle are merged, with both
       ``phy<c>_rddata_cs`` bits set and rank 1's offsets used. Read words
       can return out of order. No bit is set.
   * - ``wrdata_cs`` not one-hot with a write enable (rule broken)
     - With both bits set, the enables enter both ranks' pipes, which gives
       a double pop or, with different delays, two pops for one word. With
       neither bit set, the word is pushed but never popped. Either way
       later pops take the wrong words.
   * - ``rst_phy_n<c>`` during a frequency change
     - The switch goes on for the other subchannels. ``init_complete`` of c
       rises after its reset, reload and restart, and the 16-cycle budget
       does not apply to it.
   * - ``rst_dfi_n`` during a frequency change
     - The switch is abandoned, all muxes return to HIGH at once and every
       subchannel is reset.
   * - Write word of a cycle whose enables were accepted, after
       ``init_complete`` has fallen
     - The word is taken, since it belongs to enables that were accepted.
