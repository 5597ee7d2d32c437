============================
Yambol-DFI Specification
============================

1 Design
========

Yambol-DFI is the DDR5 DFI gearbox and command-slot scheduler for four PHY
subchannels. It takes DFI commands, write data and read enables from the
memory controller, moves them onto the clock of each subchannel's PHY, places
the command phases onto DRAM-clock slots, delays the write and read enables
per rank, shifts each byte lane by its leveling offset, and returns aligned
read data to the controller. It is built in ASAP7 and closed at 1.0 GHz at
SS (0.63 V, 100 C) with 5% OCV, with hold also closed at FF.

Each subchannel is 40 bits wide (four data lanes and one ECC lane of 8 bits)
and serves two ranks. The block runs in one of two ratios, which are listed
in the following table.

=========  ============  ===========  ==============  ================  ==================
Ratio      DRAM rate     DFI ratio    DFI and PHY     Beats per lane    Data per
                                      clock           in a PHY word     subchannel
=========  ============  ===========  ==============  ================  ==================
HIGH       DDR5-8000     1:4          1.000 GHz       8                 320 Gb/s
LOW        DDR5-3200     1:2          800 MHz         4 (lower half)    128 Gb/s
=========  ============  ===========  ==============  ================  ==================

In HIGH a PHY word carries eight beats of 40 bits (320 bits) in every cycle,
so a BL16 burst takes two cycles. In LOW only the lower half of each lane
slice is used and the DFI phases p2 and p3 are idle.

The same layout is also a DDR5-8800 grade: HIGH then runs at 1.1 GHz,
timed with a period of 909 ps, which moves 320 bits a cycle at 352 Gb/s
per subchannel. LOW, ``ring_clk`` and ``scan_clk`` stay as above. The
grade's targets are those of this specification, with every share of the
period taken of 909 ps, except the setup uncertainty of the 1.1 GHz
clocks, which stays at the limits' 30 ps (section `16.3 DDR5-8800 Grade`_).

2 Levels and Units
==================

The design has two levels. The top, ``dfi_gearbox``, holds its own logic,
the 20 SRAM macros of the write FIFOs and four copies of the hardened
partition ``dfi_subchannel`` (instances ``u_subchannel0`` to
``u_subchannel3``, one GDS, all placed in R0, no parameter overridden). The
sign-off configurations are ``signoff/dfi_gearbox.toml`` and
``signoff/dfi_subchannel.toml``, each including its locked limits file.

The partition was first estimated at about 27,000 cells. Its synthesis at
full function, with ``RD_FIFO_DEPTH`` at 6, counted 15,214 cells, and the
estimate was corrected to that count, so the sign-off limit is twice it
(30,400). Nothing was added to reach the first figure. The units are listed
in the following table with their first size estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 48 12 10

   * - Unit (instance)
     - Function
     - Clock
     - Cells
   * - ``cmd_crossing`` (``u_cmd_crossing``)
     - Four-entry crossing of address phases, chip selects, write and read
       enables and their ranks from the DFI clock to the PHY clock, one
       entry per DFI cycle, read at a fixed offset
     - dfi, phy
     - 1,500
   * - ``ca_slot_mapper`` (``u_slot_mapper``)
     - Phases onto DRAM-clock slots, chip select on the first cycle of a
       two-cycle command, CA parity per slot
     - phy
     - 2,500
   * - ``delay_pipe`` (``u_wr_pipe0``, ``u_wr_pipe1``, ``u_rd_pipe0``,
       ``u_rd_pipe1``)
     - Per-rank delay of 0 to 31 PHY cycles for the write enables and the
       read window
     - phy
     - 2,000
   * - ``write_shifter`` (``u_write_shifter``)
     - Per-lane shift of the write word by the rank's leveling offset
     - phy
     - 6,000
   * - ``read_aligner`` (``u_read_aligner``)
     - Per-lane alignment of read data and the read FIFO of
       ``RD_FIFO_DEPTH`` entries into the DFI clock
     - phy, dfi
     - 12,000
   * - ``ring_segment`` (``u_ring_segment``)
     - Configuration and status registers, update handshake into the PHY
       domain
     - ring, phy
     - 2,000
   * - wrappers
     - ``sync_cell``, ``reset_sync`` (``u_rst_dfi``, ``u_rst_phy``,
       ``u_rst_ring``), ``clock_gate``
     - all
     - 1,000

``RD_FIFO_DEPTH`` (default 6, accepted 4 to 6) moves the partition's size
most. It is set once, after the first synthesis has counted cells, to the
value that brings the partition nearest 27,000 cells, which is the largest
accepted depth. The top was first estimated at about 14,000 cells of its
own. Its synthesis counted 10,849, and the sign-off limit is twice the
corrected count of 10,850 (21,700). Its units are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Unit (instance)
     - Function
     - Clock
   * - ``dfi_port_regs`` (``u_port_regs0`` to ``3``)
     - Input and output registers beside every DFI pin of a subchannel
     - dfi
   * - ``write_fifo`` (``u_write_fifo0`` to ``3``)
     - Five ``sram_64x64`` wrappers (``u_sram0`` to ``u_sram4``), one per
       byte lane, pointers, empty-pop flag and credit return
     - dfi, phy
   * - ``clock_mux`` (``u_dfi_clk_mux``, ``u_phy_clk_mux0`` to ``3``)
     - Glitch-free 2:1 clock mux with scan override
     - own inputs
   * - ``test_clock_mux`` (``u_ring_clk_mux``)
     - Static scan override of ``ring_clk``
     - none
   * - ``freq_switch`` (``u_freq_switch``)
     - Frequency-change sequencer for all four subchannels
     - dfi
   * - ``ring_decoder`` (``u_ring_decoder``)
     - Ring input and output stages, top registers, segment select
     - ring

Each write FIFO holds 64 words in five ``fakeregfile_64x64`` macros of 64
words by 64 bits with separate write and read clocks. Each macro holds one
byte lane's eight beats of a word. The write side runs on the muxed DFI
clock and the read side on the subchannel's muxed PHY clock. The write mask
is tied on because words are always written whole. The kit gives only a
typical Liberty view of the macro, which sign-off derates by 10%, so every
figure below that rests on the macro is an estimate.

3 Data Flow
===========

Commands enter at the north edge and are registered beside their pins. The
partition registers them again and writes them into the command crossing,
one entry per DFI cycle. The write and read enables of each phase, with
their rank, travel in the same entry as the command, so the offset the
controller sets between a command and its data enables is kept exactly.
After the crossing the command goes to the slot mapper, and the enables go
to the delay pipe of their rank.

The write word follows its enables by one DFI cycle (``tphy_wrdata`` = 1)
and is pushed into the subchannel's write FIFO. A delayed write enable pops
the FIFO, exactly once per pushed word and in push order. The word leaves
the SRAMs, enters the partition in one PHY cycle, passes the write shifter
and leaves at the south edge with per-beat enables and its rank.

The delayed read enable leaves as the read window. Read data enters at the
south edge in that window, is aligned per lane, crosses into the DFI clock
in the read FIFO and leaves through the top's output registers at the
north edge. DFI reads have no back-pressure, so the read FIFO is sized never
to fill (section `6 Read FIFO`_).

4 Pipeline and Latency
======================

The command path and the write-data path each take nine register stages
from the DFI input to the PHY edge, with the delay pipes at zero and every
offset at zero. The stages are allocated as in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 8 40 45

   * - Edge
     - Clock
     - Command path
     - Write-data path
   * - 1
     - dfi
     - top input register (``dfi_port_regs``)
     - write enables and rank captured with the command
   * - 2
     - dfi
     - partition command register
     - as the command, and the write word is captured by the top's input
       register one cycle after its enables
   * - 3
     - dfi
     - crossing entry written
     - as the command, and the word is written into the five SRAMs
   * - 4
     - phy
     - crossing entry read at the fixed offset
     - as the command
   * - 5
     - phy
     - crossing output register
     - as the command
   * - 6
     - phy
     - slot mapper register (chip-select placement)
     - delay pipe output and ``wrfifo_pop`` register
   * - 7
     - phy
     - parity register
     - SRAM read (``ren`` = pop, ``raddr`` = read pointer), read pointer
       advanced, shifter enables registered
   * - 8
     - phy
     - padding register
     - partition input register captures ``wrfifo_data``
   * - 9
     - phy
     - CA output register (``phy_ca_sN``, ``phy_cs_sN``, ``phy_ca_par``)
     - shifter output register (``phy_wrdata``, ``phy_wrdata_en``,
       ``phy_wrdata_cs``)

The read window follows the command path. The read-valid pipe output is
registered at edges 6, 7 and 8 and leaves on ``phy_rddata_en`` and
``phy_rddata_cs`` at edge 9.

**Latency.** Let φ be the delay from a DFI clock edge to the next PHY clock
edge, in cycles, with 0 < φ ≤ 1. The crossing's read side starts from a
marker synchronized from the write side and then reads every entry one
cycle plus φ after it was written, so edge 4 comes 1 + φ cycles after edge 3.
Counted from the DFI edge at which the controller launches a command (edge
0), the command leaves at edge 9 after 3 + (1 + φ) + 5 = 9 + φ cycles, which
is more than nine and at most ten. Only when the two clocks' edges coincide
within a flop's sampling window at a restart can the marker be taken one
edge late, and the latency then exceeds ten cycles by less than that window.

A write word is counted from the DFI cycle of its enables. It is presented
one cycle later (``tphy_wrdata`` = 1) and captured at edge 2, so it reaches
edge 9 in the same PHY cycle as a command presented with its enables. The
command and write-data latencies are therefore equal, 9 + φ cycles, plus the
rank's write delay for the data. A non-zero offset moves beats into the
following output words (section `5 Beat Shifting`_).

**SRAM write to read.** The SRAM's two clocks have no fixed phase, so every
word must be read at least two PHY cycles after it was written. A word is
written into the SRAMs at edge 3 of the table. Its pop is registered at
PHY edge 6 and the SRAM is read at PHY edge 7, which comes 4 + φ cycles after
edge 3 with the delay pipe at zero. Every read therefore comes more than
four PHY cycles after its write, twice the required separation, and a write
delay only adds to it. The write pointer's Gray code changes at edge 3 and
reaches the empty compare in the PHY domain by the third PHY edge after it,
which is edge 5 at the latest, so a legal pop never sees the FIFO empty.

**Read latency.** The read latency is not fixed, because the read FIFO
crosses at a phase that is known only within one cycle, and the controller
takes read data by ``dfi<c>_rddata_valid``. Counted like the command path,
the window leaves at edge 9 plus the read delay, the aligner writes the FIFO
three edges later in HIGH (four in LOW), and the FIFO's synchronizer, read
register and the top's output register add four DFI edges, one of them late
at some phases. The range this gives is stated in the Yambol-DFI Interface
Specification, section 5 DFI Protocol.

5 Beat Shifting
===============

The write shifter and the read aligner move each byte lane by a per-rank,
per-lane offset of 0 to 7 beats. Beats are numbered as one stream per lane,
in which beat b of the PHY word in cycle n has stream position n·B + b,
with B = 8 beats per word in HIGH and B = 4 (the lower half of each lane
slice) in LOW.

**Write.** Output beat b of lane l in output word n carries stream position
n·B + b − WROFF[r][l], where r is the rank of the word. The shifter holds a
window of the current word and the earlier stream beats, and the select is
one-hot per lane, taken from a register. In HIGH the window is the current
and the previous word (16 beats). In LOW it is the lower halves of the
current and the two previous words (12 beats). An 8-beat window in LOW
would reach back only to position n·B − 4, so offsets 5 to 7 would lose
beats. With 12 beats every offset of 0 to 7 is legal in both ratios.

**Read.** The PHY delivers lane l's beats RDOFF[r][l] beats after the nominal
window. Aligned beat b of window word n takes stream position
n·B + b + RDOFF[r][l]. The aligner forms word n once the words that can hold
its beats are in, one word later in HIGH and two lower halves later in LOW,
so its latency does not depend on the offset.

The selects in both ratios are summarized in the following table, with
stream positions counted from the start of the oldest word in the window.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Ratio
     - Write window and select
     - Read window and select
   * - HIGH
     - previous word 0 to 7, current word 8 to 15, output beat b takes
       position 8 + b − WROFF (1 to 15)
     - aligned word 0 to 7, next word 8 to 15, aligned beat b takes
       position b + RDOFF (0 to 14)
   * - LOW
     - two previous lower halves 0 to 7, current lower half 8 to 11,
       output beat b (0 to 3) takes position 8 + b − WROFF (1 to 11)
     - aligned lower half 0 to 3, next two lower halves 4 to 11, aligned
       beat b (0 to 3) takes position b + RDOFF (0 to 10)

The enables shift with the data. Bit l·8 + b of ``phy_wrdata_en`` is set
exactly where a beat of an enabled phase lands, and beats of a phase whose
``wrdata_en`` was 0 are not sent. A word with a non-zero offset spills into
up to ⌈WROFF/B⌉ following output words (one in HIGH, two in LOW), which
leave even when no further word is popped.

6 Read FIFO
===========

The read FIFO carries aligned words from the PHY clock to the DFI clock
without back-pressure. Its occupancy is bounded because the PHY and DFI
clocks run at the same rate in each mode from one reference, at any phase,
and the read side reads one entry in every DFI cycle in which it sees one.
The worst case is a push in every PHY cycle. The steps of one entry are
listed in the following table, with p the delay from the push edge to the
next DFI edge (0 < p ≤ 1).

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Step
     - Time after the push edge t (cycles)
   * - Entry and Gray write pointer written
     - 0
   * - First synchronizer stage (one edge later if it keeps the old value)
     - p (p + 1)
   * - Second synchronizer stage
     - p + 1 (p + 2)
   * - Read register takes the entry, read pointer advances
     - p + 2 (p + 3)

An entry is therefore read no later than t + 3, or t + 3 + w in the late
case, where w is the flop's sampling window (the late case needs p < w).
Because both clocks run at the same rate, the read side keeps pace and a
backlog never grows. At most three entries are unread at any time in the
clean case and four in the late case. A push at edge t reuses the entry of
the push at t − D, where D is the depth, and that entry was read before
t − D + 3 + w. The resulting bound is given for each accepted depth in the
following table.

=====  ====================  =====================================
Depth  Most entries unread   Margin before an entry is overwritten
=====  ====================  =====================================
4      4                     1 cycle less w
5      4                     2 cycles less w
6      4                     3 cycles less w
=====  ====================  =====================================

Every accepted depth holds at any phase in both ratios. A full flag on the
write side would have to compare against the read pointer after its trip
back through two more synchronizer stages, four to five cycles old, and
would stop a depth-4 FIFO that never overruns. The write side therefore
never holds back. Every entry keeps the lap bit of its write pointer, and a
read that finds the lap of a later pass sets the sticky ``RDFIFO_OVERFLOW``
bit. Such an overrun can only happen when the PHY and DFI clocks do not
share their reference.

7 Throughput
============

In HIGH each subchannel moves one 320-bit word in every 1 ns cycle, which is
a BL16 burst (16 beats of 40 bits) every two cycles and 320 Gb/s in each
direction. The four subchannels together move 1.28 Tb/s. In LOW a subchannel
moves 160 bits in every 1.25 ns cycle, which is 128 Gb/s.

The testbench's workload run (``test=workload``) measures the HIGH figure.
With every delay and offset at zero, each subchannel issues 360
back-to-back BL16 writes, changing rank every eight bursts with the gaps of
section `8 Rank Switching`_ and spending credits as they return, and then 360
BL16 reads in the same pattern. The scoreboard
checks every word, and for each subchannel it divides the checked words
times 320 bits by the time from the first to the last word plus one period.
Writes are counted at ``phy<c>_wrdata`` and reads at ``dfi<c>_rddata``. The
lowest subchannel's write and read rates are reported and must each be at
least 320 Gb/s. The same run gives the switching activity for the power
analysis.

8 Rank Switching
================

The two ranks have their own write and read delays and offsets, so a change
of rank needs a gap. The gap G is counted in DFI cycles from the cycle
carrying the last enable of rank A to the cycle carrying the first enable of
rank B (back-to-back cycles are G = 1). PHY and DFI cycles are equal, so
delays in PHY cycles add directly.

**Write.** The last rank-A word is popped in cycle p_A = t_A + k + WRDLY[A]
and the first rank-B word in p_B = t_B + k + WRDLY[B], where k is the fixed
pipeline offset. Pops stay in push order, and no two fall in one cycle, when
p_B > p_A. Rank A's last word spills into output words up to
p_A + ⌈WROFF_A/B⌉, where WROFF_A is the largest write offset of any lane of
rank A. No output word carries both ranks when p_B > p_A + ⌈WROFF_A/B⌉.
The second condition includes the first, and with G = t_B − t_A it gives
the write gap:

   tphy_wrcsgap(A to B) = max(1, WRDLY[A] − WRDLY[B] + ⌈WROFF_A / B⌉ + 1)

**Read.** The read windows of the two ranks leave in cycles
q = t + k + RDDLY, and lane l's beats of a window arrive up to
⌈RDOFF/B⌉ words later. The read FIFO receives words in window order, and
no PHY read word carries beats of both ranks, when
q_B > q_A + ⌈RDOFF_A/B⌉, which gives the read gap:

   tphy_rdcsgap(A to B) = max(1, RDDLY[A] − RDDLY[B] + ⌈RDOFF_A / B⌉ + 1)

In both formulas B is 8 in HIGH and 4 in LOW, so ⌈offset/B⌉ is 0 or 1 in
HIGH and 0, 1 or 2 in LOW. A controller that uses one gap for both
directions can take the difference between the two ranks' delays plus
⌈largest offset of either rank / B⌉ + 1. The following table gives
examples.

=====  =================  =================  =============  =====
Ratio  Delay of rank A    Delay of rank B    Largest        Gap
                                             offset of A
=====  =================  =================  =============  =====
HIGH   0                  0                  0              1
HIGH   1                  0                  7              3
HIGH   0                  1                  7              1
LOW    4                  0                  5              7
LOW    31                 0                  7              34
=====  =================  =================  =============  =====

These are the block's own minimums. DRAM timing between ranks may require
longer gaps, which the controller adds. A shorter gap is a protocol
violation, and its outcomes are given in the Yambol-DFI Interface
Specification, section 9 Concurrent Events.

9 Configuration Updates
=======================

The delays and offsets of both ranks are written over the ring into shadow
registers. Writing 1 to ``UPDATE.apply`` copies all shadow registers into a
transfer copy, and a four-phase handshake carries it into the PHY domain.
The PHY side applies all delays and offsets of both ranks in one cycle, and
only in a cycle in which the command crossing (including commands still in
the DFI side of the subchannel), the slot mapper, both ranks' delay pipes,
the write FIFO pop, the write shifter and the read aligner with its FIFO are
all empty. It then acknowledges. ``UPDATE.pending`` reads 1 from the write
of ``UPDATE.apply`` until the acknowledge has returned.

The controller issues no command and no enable from the request until
``UPDATE.pending`` reads 0. A rank delay changed while enables are in flight
would strand or repeat pops, and an update applied between two bursts would
let the two ranks exchange write data with no error bit, so the rule is
enforced by the empty check and relied on by the controller.

The same transfer reloads the PHY working copy after every PHY-side reset
(section `12 Resets`_).

10 Clocks and Modes
===================

All clock sources are mutually asynchronous for timing. The PHY clocks share
their reference with the DFI clock of the same rate at an unknown phase, so
the command crossing, the write FIFO and the read FIFO work at any phase.
The sources are listed in the following table.

=========================  ==========  =========  ===============================
Clock port                 Source      Period     Reaches
=========================  ==========  =========  ===============================
``dfi_clk_h``              controller  1.000 ns   ``u_dfi_clk_mux``
``dfi_clk_l``              controller  1.250 ns   ``u_dfi_clk_mux``
``phy_clk_h0`` to ``3``    PHY PLL     1.000 ns   ``u_phy_clk_mux`` of that
                                                  subchannel
``phy_clk_l0`` to ``3``    PHY PLL     1.250 ns   ``u_phy_clk_mux`` of that
                                                  subchannel
``ring_clk``               chip ring   5.000 ns   ``u_ring_clk_mux``
``scan_clk``               tester      10.000 ns  test inputs of all six muxes
=========================  ==========  =========  ===============================

At the DDR5-8800 grade ``dfi_clk_h`` and ``phy_clk_h0`` to ``3`` have a
period of 0.909 ns; the other sources are unchanged. The grade is selected
by the one setting ``DFI_GRADE`` (section `16.3 DDR5-8800 Grade`_).

Each ``clock_mux`` has a select synchronizer (two flops, not scanned,
asynchronously reset to the HIGH side by ``rst_dfi_n``) on each input clock,
an ICG cell on each input clock enabled by its synchronizer, an OR cell
joining the two gated clocks, and an AO22 cell that passes ``scan_clk`` when
``test_mode`` is 1. A side is enabled only after its own synchronizer has
seen the other side off, so the switch breaks before it makes. The select
must not turn back before the new side is on, or both sides could be
enabled at once. ``freq_switch`` holds it until the switch is complete,
and only ``rst_dfi_n``, which forces the HIGH side at once, can cut a
switch short. Each
partition receives three clocks on its ports ``dfi_clk``, ``phy_clk`` and
``ring_clk``.

Every mode's constraints create all twelve clocks of the top, one on each
clock port. The modes are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 36 28 22

   * - Mode
     - Case analysis and clock stops
     - Clocks past the muxes
     - Run by
   * - ``high``
     - ``test_mode`` 0, ``scan_en`` 0, the ``_l`` sources stopped at the
       output of their ICG cell
     - ``dfi_clk_h``, ``phy_clk_h0`` to ``3``, ``ring_clk``
     - sign-off
   * - ``low``
     - ``test_mode`` 0, ``scan_en`` 0, the ``_h`` sources stopped at the
       output of their ICG cell
     - ``dfi_clk_l``, ``phy_clk_l0`` to ``3``, ``ring_clk``
     - sign-off
   * - ``scan``
     - ``test_mode`` 1, ``scan_en`` 1
     - ``scan_clk``
     - sign-off
   * - capture
     - ``test_mode`` 1, ``scan_en`` 0
     - ``scan_clk``
     - the top's flow repair, flat timing script

The select synchronizers and the ICG cells sit on the raw input clocks,
which exist in every mode, so the clock-gating checks at both inputs of all
five muxes stay timed in every mode at both corners. Only the propagation
past the ICG outputs and the AO22 cell depends on the mode. In the
partition's own constraints the clock that reaches each port in the mode is
created on that port and named after the top's source (``dfi_clk_h``,
``phy_clk_h`` and ``ring_clk`` in ``high``). Generated clocks, where used,
take their source's name as a prefix.

The clock domains meet only at synchronizers (``sync_cell``, ``reset_sync``,
the mux select synchronizers) and at the storage of the command crossing,
the read FIFO and the SRAMs. Every path between two asynchronous clocks is
bounded to the shorter of their periods, counted without clock latency, and
has no hold check. The bound keeps the bits of a Gray count within one cycle
of each other, and it keeps a crossing entry stable before it is read,
because every entry is read at least one cycle after it was written.

11 Frequency Change
===================

The DFI clock is shared by the four subchannels, so every change is a change
of all four. The sequence is as follows.

1. The controller drains every subchannel and waits at least the drained
   wait W after its last command (below).
2. It raises all four ``dfi<c>_init_start`` in the same DFI cycle, each with
   ``dfi<c>_freq_ratio`` set to the target (2'b10 HIGH, 2'b01 LOW), and
   holds them until ``dfi<c>_init_complete`` rises.
3. ``freq_switch`` checks that every subchannel is drained (``dfi_idle`` and
   write FIFO drained with all credits returned). It then toggles the select
   of the DFI mux and the four PHY muxes in one cycle, and every
   ``init_complete`` falls.
4. Each mux stops its old side within two edges of the old clock and starts
   the new side after two edges of the new clock.
5. Once the DFI mux status shows the new side, ``dfi_restart`` pulses to
   every partition, which restarts its command crossing, and each
   ``init_complete`` rises when its partition reports ``dfi_ready``.

A request for the ratio already in force re-initializes that subchannel
(crossing restart) without switching, and needs no other subchannel. After
``rst_dfi_n`` the ratio is HIGH.

**Drained wait.** ``freq_switch`` waits for the drained state, so a request
made too early only delays the switch. The wait W, counted in DFI cycles
from the cycle of the last command or enable to the cycle in which
``init_start`` is raised, makes the check pass at once. The drained state
must be registered by the edge E that samples ``init_start``, so W = E − 1,
with E the latest of the three paths in the following table. φ is the delay
from a DFI edge to the next PHY edge (section `4 Pipeline and Latency`_), and
a late sample is a synchronizer or the crossing's marker taking the later of
two coinciding edges. Late samples on the PHY side need φ near 0 and those
on the DFI side need φ near 1, so no path collects more than two.

.. list-table::
   :header-rows: 1
   :widths: 10 66 12 12

   * - Path
     - Stages until the state is registered (cycles)
     - E
     - W
   * - command
     - port and command registers 2, DFI-side activity hold 9, PHY
       synchronizer and activity register 2 + φ, DFI synchronizer and idle
       register 3 − φ, one late sample 1
     - 17
     - 16
   * - write
     - pipeline to the pop 6 + φ, WRDLY, shifter and spill 4 (HIGH) or 5
       (LOW), activity register 1, DFI synchronizer and idle register
       3 − φ, one late sample 1 (the credit return ends earlier)
     - 15 + WRDLY (HIGH), 16 + WRDLY (LOW)
     - 14 + WRDLY (HIGH), 15 + WRDLY (LOW)
   * - read
     - pipeline to the read window 9 + φ, RDDLY, aligner and FIFO write 3
       (HIGH) or 4 (LOW), FIFO synchronizer and read 3 − φ, read pointer
       back to the PHY side and activity register 2 + φ, DFI synchronizer
       and idle register 3 − φ, two late samples 2
     - 22 + RDDLY (HIGH), 23 + RDDLY (LOW)
     - 21 + RDDLY (HIGH), 22 + RDDLY (LOW)

WRDLY and RDDLY are the larger of the two ranks' delays. The controller may
use the single rule

   W = 22 + max(WRDLY[0], WRDLY[1], RDDLY[0], RDDLY[1]) DFI cycles

in both ratios. By then it also holds all 64 credits and has received every
read word.

**Switch time.** Each subchannel must complete within 16 cycles of the
slower clock (20 ns) of its own request. The steps of a switch are counted
in the following table, from the DFI edge that launches ``init_start`` to
the edge that launches ``init_complete`` high.

.. list-table::
   :header-rows: 1
   :widths: 64 12 12

   * - Step
     - Clock
     - Cycles
   * - ``init_start`` port register
     - old
     - 1
   * - Select register, then two old edges through the old side's
       synchronizer until its gate closes
     - old
     - 3
   * - Two new edges through the new side's synchronizer, then the first
       edge of the new clock
     - new
     - 3
   * - Second stage of the mux status synchronizer, ``dfi_restart`` driven
     - new
     - 1
   * - Partition samples ``dfi_restart``
     - new
     - 1
   * - Crossing marker held low for three cycles and raised, ``dfi_ready``
       registered
     - new
     - 4
   * - ``init_complete`` port register
     - new
     - 1
   * - Total
     -
     - 14

The total is 14 cycles, or 15 when a new-side synchronizer resolves one
edge late. Counting every cycle as a slow one gives 17.5 ns (18.75 ns),
inside the 20 ns budget. In a switch from HIGH to LOW the four old cycles
are 1 ns each, which gives 16.5 ns (17.75 ns), and from LOW to HIGH
15.0 ns (16.0 ns). Every subchannel's request is in the same DFI cycle,
and each switch is measured from its own request.

12 Resets
=========

There are six raw resets, all active low and asserted asynchronously:
``rst_dfi_n``, ``rst_phy_n0`` to ``rst_phy_n3`` and ``rst_ring_n``. Each
domain of each level releases its reset through a ``reset_sync``. The
synchronizer clears a two-flop chain asynchronously and passes it through
two more plain flops, so its output both asserts and releases on a clock
edge. A domain enters reset at its second clock edge after the raw
assertion and leaves it at its fourth edge after the raw release (fifth when
the release lands in a flop's sampling window). Every register except the
reset synchronizers' own flops, the clock-mux select synchronizers and the
ring-domain synchronizers of the update and clear answers takes
a synchronous reset from that output, and every ``clock_gate`` holds its enable on while
its domain is in reset, so gated registers see the reset. Because the
assertion is synchronous too, no asynchronous path reaches the data pin of a
register whose clock is running. The clocks must run during reset.

A reset of either domain of a crossing between the DFI and PHY domains
resets both sides of it. For each
subchannel c the raw resets are combined before the synchronizers
(``rst_dfi_n`` and ``rst_phy_n<c>``), and the combined reset feeds one
``reset_sync`` in the DFI domain and one in the PHY domain at each level.
The effect of each reset asserted alone is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Item
     - ``rst_dfi_n``
     - ``rst_phy_n<c>``
     - ``rst_ring_n``
   * - DFI side (port registers, write FIFO write side and credits,
       command register, crossing write side, read FIFO read side)
     - all four subchannels reset
     - subchannel c reset
     - untouched
   * - PHY side (crossing read side, slot mapper, delay pipes, write FIFO
       read side, shifter, aligner, read FIFO write side)
     - all four subchannels reset
     - subchannel c reset
     - untouched
   * - Clock muxes and ``freq_switch``
     - selects forced to HIGH at once, sequencer idle, ratio HIGH
     - untouched
     - untouched
   * - PHY working copy of delays and offsets
     - cleared in all four, then reloaded from the ring registers
     - cleared in c, then reloaded from the ring registers
     - untouched
   * - Ring registers (shadows, ``UPDATE``, decoder)
     - untouched
     - untouched
     - shadows read 0, a transfer already requested completes
   * - ``STATUS`` and ``FIFO_STATUS`` sticky bits
     - cleared for all four
     - cleared for c
     - kept (they are held in the PHY domain)
   * - ``dfi<c>_init_complete``
     - falls in all four
     - falls in c
     - stays as it was

While ``init_complete`` is 0 the subchannel ignores its DFI inputs (no
command, no push, no read enable). It rises only after both sides' releases
have come back through their synchronizers, the working copy has been
reloaded and the command crossing has restarted, and the controller then
holds 64 credits. With ``ring_clk`` running and ``rst_ring_n`` released,
the reload handshake takes at most six ring cycles and the releases and the
restart at most 20 DFI cycles, so ``init_complete`` rises within 100 ns
after the last release.

**Reload.** A PHY-side reset clears the working copy while the ring
registers still hold the programmed values. The PHY side therefore asks for
a transfer as soon as its copy is cleared, and the ring side answers with
the ordinary update handshake from the shadow registers. ``UPDATE.pending``
reads 1 from the reset until the reload has loaded the working copy. A
transfer request that is already up when the PHY side leaves its reset is
answered without a load, and only a request raised after that is taken, so
every PHY-side reset gets exactly one reload whenever a second reset lands.
If the ring domain is in reset as well, the
reload waits for its release and loads the shadows' reset values.

**Ring reset.** A ring reset alone leaves the data path and the working copy
untouched, so traffic continues with the values in use. The shadows then
read 0 until software writes them again, and an ``UPDATE.apply`` after that
loads what was written. A transfer that was already requested completes
with the values copied at its start, once the path is empty, and
``UPDATE.pending`` reads 1 until then. The ring side keeps its request up
through the reset until the PHY side has answered it, and drops it at once
only while the PHY side is in reset, so both come up idle at power-up.
Sticky-bit clears that have been sent are held in the same way. The
synchronizers that bring the PHY side's answers into the ring domain are
not reset, so the ring side still sees them during its reset.

The registers of both levels take their reset from the synchronizers in
every mode, test mode included. A scan flop's synchronous reset acts
through its functional input, so it does not disturb shift, and in capture
the tester controls the resets through the same synchronizers.

13 Floorplan
============

The outline is an L (as the strip and L outlines of a DDR PHY in
"Optimization in physical design of 3200 Mbps DDR4 PHY", section 2.1). Its
long leg lies along the PHY lanes, with the four partitions side by side
against the south edge and subchannel 0 at the west end. A strip along the
north edge holds the top's logic and the SRAMs. The notch at the south-east
corner holds the PHY's PLL and master, and the strip continues over it as
the short leg.

Each subchannel's five SRAMs stand upright (R0) in one row in the strip
directly above their partition, each over the partition pins that its read
data feeds, with their M4 pins on the west edge. The plan had turned them
R90 into two rows of a 27 um strip, but turned so their M4 pins stand
0.096 um apart along one edge, which leaves no legal via landing, and the
route trial of one group left 3,942 markers (run 03). The macro rails on
M4 are crossed by M5 straps in a macro grid. The strip is 36 um tall: the
SRAMs' 28 um, a 1 um gap below them and the clock trunk rows above.

Inside a partition the lanes run west to east as lane 0, lane 1, command
slice, lane 2, lane 3 and ECC lane, so each lane's data flows straight south
from its SRAMs to its PHY pins. The command slice carries the CA pins in the
middle of the south edge. The pin edges are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Edge
   * - ``dfi<c>_*``
     - north, above partition c
   * - ``dfi_clk_h``, ``dfi_clk_l``, ``ring_clk``, ``rst_dfi_n``
     - north, above the middle channel
   * - ``ring_*`` other than ``ring_clk``, ``rst_ring_n``
     - north, west end
   * - ``phy<c>_*``
     - south, on partition c
   * - ``scan_clk``, ``phy_clk_h*``, ``phy_clk_l*``
     - top edge of the notch, within 8 um of its inner corner
   * - ``rst_phy_n*``, ``scan_en``, ``test_mode``
     - top edge of the notch, east of the clocks
   * - ``scan_in[4+8c+k]``, ``scan_out[4+8c+k]`` (partition c's chains)
     - north, within 2 um of partition c's own scan pins
   * - ``scan_in[0:3]``, ``scan_out[0:3]`` (the top's chains)
     - east edge of the short leg, above the notch
   * - partition ``dfi_*``, ``wrfifo_*``, ``ring_*``, clocks, resets, scan
     - partition north edge
   * - partition ``phy_*``
     - partition south edge, on the top's south edge, where the top's
       ``phy<c>_*`` pins take the same shapes

The pins on the notch's top edge stand 0.192 um above it from release 1.3,
since the router counts the notch as an obstruction and left a short on
M5 at each pin that abutted it. For the same reason the PHY band's rows
stop 0.216 um short of the notch, where the M2 rail at the die's south edge
broke the end-of-line keep-out against it.

The partition routes on M1 to M6 and the top on M1 to M7. The top crosses
the partitions on M7 only and routes horizontally only in the strip, so the
channels between partitions carry no top logic. The partition's supply pins
are M6 straps, which the top joins from its M7 straps. The top's supply
pins are its M7 straps, where the chip grid lands.

14 Clock Trees, Scan and Clock Gating
=====================================

``dfi_clk`` spans the whole leg. Its mux sits at the middle of the north
edge and drives a horizontal trunk in the strip with one tap per
subchannel, which feeds that subchannel's port registers, its five SRAMs'
``wclk`` pins and the partition's ``dfi_clk`` pin. ``u_ring_clk_mux`` sits
beside it, so that ``scan_clk`` reaches both over one route from the notch
corner, and ``ring_clk`` is distributed along the strip in the same way.
The four PHY muxes sit at the notch corner, and each drives one trunk
westward in the strip to its subchannel's tap, which feeds the five
``rclk`` pins and the partition's ``phy_clk`` pin. The trunks use wide
buffers on M6 with double-width, double-spaced routing. This is the
multi-source tree of "Optimization in physical design of 3200 Mbps DDR4
PHY", section 3.2, reduced to one level of taps, which keeps the common
path long and the OCV between taps small.

From release 1.3 each ``dfi_clk`` tap has a sibling cell, fed from the
same trunk net, whose tree clocks the tap's DFI input port registers
(``push_data``, ``address``, ``cs``, the enables and the chip selects)
and the write clocks of its SRAMs, which those registers feed. The
sibling's tree is brought into line with the tap's other sinks by the same
delay cells that bring the trees into step (``DFI_INPUT_ADVANCE`` sets an
offset; it is 0, since 25 ps ahead cost 56 ps of setup in ``high`` for
300 fewer hold cells, run 41).

The partitions' clock pins stay off the top's leaf trees and are joined to
their taps directly. The partition's abstract step writes the latency from
each of its clock ports to its registers, and the top counts a partition
pin as its arrival plus that latency. With that, each partition pin is
brought into line with its tap's other sinks (registers and SRAM clock
pins), then the taps of each trunk, and, on the scan path alone, the six
trees, each by the middle of its window of arrivals in ``scan`` at SS. The
scan path of each tree is the only place where delay cells serve the
balance between trees, so ``high`` and ``low`` keep their own latencies.

In ``scan`` and the capture cycle each partition's ``dfi_clk``,
``phy_clk`` and ``ring_clk`` pins carry ``scan_clk`` through three trees of
the top. The top must hold the effective skew of any two of these pins
within the budget in the following table, at each corner, and the
partition meets hold with that budget added to every path between its
trees. Sign-off times the typical corner as well, so it has a budget too.
The effective skew of a pair is the capture pin's late arrival less
the launch pin's early arrival, less the pessimism of the clock path that
the two pins share, so it carries the derates of the paths apart. The
budget is the worst pair measured on release 1.0's routed top (run 37),
with at least 5 ps of margin, rounded up to 5 ps.

.. list-table::
   :header-rows: 1
   :widths: 12 44 22 22

   * - Corner
     - Worst pair on release 1.0
     - Measured (ps)
     - Budget (ps)
   * - SS
     - ``ring_clk`` to ``phy_clk``, ``u_subchannel2``
     - 75.3
     - 85
   * - TT
     - ``ring_clk`` to ``phy_clk``, ``u_subchannel2``
     - 48.9
     - 55
   * - FF
     - ``dfi_clk`` to ``phy_clk``, ``u_subchannel0``
     - 34.5
     - 40

Before derates the two pins of a pair stand at most 40.0 ps apart at SS
and 12.6 ps at FF, the PHY pin being the later one in both worst pairs.
The rest of the effective skew is the derate on the paths apart, which
part at the root of the scan trunk, so even a pair whose capture pin is
the earlier one has up to 20 ps of effective skew. The partition's scan
and capture constraints give each pin a clock of its own on the
``scan_clk`` edge, and add the budget of the corner to the 10 ps hold
uncertainty of every path between two of them. No path between them is
cut or relaxed.

Full scan uses the kit's ``SDFH`` flops, swapped in after floorplan and
stitched by location after global placement. The partition has 8 chains and
the top 4, none longer than 1,000 flops. A chain stays on one clock tree,
and where it must cross trees it passes a lockup latch. The select
synchronizers of the muxes and the reset synchronizers are not scanned.
Clock gates are instantiated in the RTL through ``clock_gate`` (ICG cells
with the test enable on ``scan_en``) on the crossing entries, the delay
pipes, the shifter and aligner lanes, the read FIFO entries and output, and
the ring registers.

14.1 SRAM Clock Gates
---------------------

From release 1.3 each write FIFO's SRAMs are clocked only in the cycles
that use them. The SRAM's typical Liberty view charges energy on its
``wclk`` and ``rclk`` pins at every rising edge, whether or not the cycle
writes or reads, and the top's power report of run 35 gave the 20 SRAMs
110.32 mW of the block's 213.66 mW in the workload, in which the write
stream and the read stream leave each FIFO's ports idle for about half of
the time, and longer in LOW and at idle. The change was made after RTL
freeze for that reason; run 41 records it.

``sram_64x64_gated`` wraps the macro (``u_macro``, as in ``sram_64x64``)
with one integrated clock gate per port, 40 in all:

- **Cell.** ``ICGx5_ASAP7_75t_R`` (``u_wclk_gate``, ``u_rclk_gate``): a
  latch that is open while its clock is low, and an AND of the clock with
  the latched enable. The SRAM's clock pin loads the gate with about
  25 fF; an ``ICGx2`` drove it with an 84 ps slew and 47 ps of delay at FF
  (run 41), where the leaf buffer of earlier releases took about 25 ps.
  The size is used nowhere else in the design, so the layout finds the
  gates by cell. The clock muxes keep ``ICGx1``.
- **Enable.** The write gate's enable is the FIFO's ``push`` (the DFI port
  registers' write enable, in the ``dfi_clk`` domain) and the read gate's
  is ``pop`` (the partition's ``wrfifo_pop``, in the subchannel's
  ``phy_clk`` domain). Each is a register output of its own domain and must
  settle before the rising edge of its gate's clock, by the cell's
  clock-gating setup, and stay after it by its hold; sign-off and the flow
  time both at SS and FF in every mode, as they time the SRAM's
  ``wen_in`` and ``ren_in``. The macro still takes ``wen_in`` and
  ``ren_in``, and it writes or reads only on an edge where they are high,
  which is exactly an edge that the gate lets through. The FIFO therefore
  behaves cycle for cycle as before, and a gate stuck open changes nothing
  at the ports (it only costs power).
- **Reset.** The gates have no reset of their own. ``push`` and ``pop`` are
  synchronously reset registers, low from the first edge of their domain's
  reset, so the gates stay closed and the SRAMs are not clocked while the
  FIFO is in reset. Memory contents stay undefined after reset, as before:
  the pointers start at zero and no word is read before it is written.
- **Frequency change.** The gates stand behind the clock muxes, on the
  taps' leaves. The sequencer switches only with every subchannel drained
  and idle (section 11), so ``push`` and ``pop`` are low and the gates
  closed while a mux stops one side and starts the other; the glitch-free
  mux gives them whole pulses only, and a gate's latch holds its state
  while the clock is stopped. The first push or pop after the switch opens
  them on the new clock.
- **Scan.** The test enable of both gates is ``test_mode``, so in the scan
  mode (shift and capture) the SRAMs are clocked on every ``scan_clk``
  edge, as they were before release 1.3.
- **Layout.** Each gate stands beside its SRAM's clock pin, where releases
  1.0 to 1.2.1 placed a copy of the register leaf cell that drove the pin,
  and is fed from that leaf's input; its output net is the SRAM's clock pin
  alone. The write clocks hang on the leaves of the DFI input registers'
  own trees (section 14). The gate's clock to output into the SRAM pin,
  33.2 ps at FF, is about 10 ps longer than the copy's, so the SRAM inputs
  take more hold padding than before (run 41); the SRAM-to-partition path
  of section 15.5 keeps its budget.

15 Sizes and Margins
====================

The figures of this section are the first estimates. The first synthesis
replaces every cell count and area in them, and the derivations are then
repeated with its figures.

15.1 Outline
------------

The outline follows from the two utilization targets, which the project's
floorplan check script measures: partition cells over the partition core
(54%), and the top's cells and SRAMs over the L less the partition
footprints (52%). The derivation is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Item
     - Figure
   * - Partition cell area (27,000 cells)
     - 4,100 um2
   * - Partition core at 54%
     - 7,593 um2, made 111.0 x 68.6 um (254 rows), 53.9%
   * - Top cell area (14,000 cells) and SRAMs (20 x 234 um2)
     - 2,300 + 4,680 = 6,980 um2
   * - Top's own area at 52%
     - 13,423 um2
   * - Long leg width, four partitions and three channels
     - 4 x 111.0 + 3 x 2.5 = 451.4 um
   * - Notch, 30 um wide and as tall as the partitions
     - 30 x 68.6 um, so the outline is 481.4 um wide
   * - Outline height H, from L area = own area + partition footprints
     - (13,423 + 4 x 7,612 + 30 x 68.6) / 481.4 = 95.4 um, made 95.6 um
       (354 rows)
   * - Strip height, H less the partition height
     - 27.0 um, which gives 51.7% after rounding to whole rows
   * - Long leg and short leg
     - 451.4 x 95.6 um (aspect 4.7 to 1), short leg 30 x 27.0 um

The strip holds the two rows of turned SRAMs (2 x 8.36 um), a 2 um routing
gap below each row, and logic rows above them and beside the macros. After
the macros and their 1 um halos, about 6,800 um2 of the strip remains for
2,300 um2 of top logic, so the 52% target is set by the strip height rather
than by the logic. Upright SRAMs would need 2 x 28 um and could not fit a
strip of this height, which is why the macros are turned.

15.2 As Built
-------------

The first synthesis and the layout runs replaced the estimates above, and
two of the plan's floorplan choices failed their trials. The figures of
the layout that the runs reached are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Item
     - As built
   * - Partition cell area with scan flops (15,214 cells synthesized)
     - 3,125 um2
   * - Partition core at 54%
     - 96.6 x 59.9 um, die 98.8 x 62.1 um
   * - Top cell area and SRAMs
     - 1,558 + 4,682 um2 at synthesis
   * - SRAM orientation
     - R0, one row of five per partition, because turned R90 the macro's
       M4 pins stand 0.096 um apart and the route trial left 3,942
       markers (run 03)
   * - Strip height
     - 36.2 um, sized from the routed demand once the scan trees were in
       step (run 31, no global route overflow); 30.24 um had overflowed
       on 10,568 edges with 20,000 hold cells (run 21)
   * - PHY port band
     - seven rows and four of spacing under the partitions, one buffer for
       every PHY port and its hold cells, so the partitions start 2.97 um
       above the south edge
   * - Band supply
     - M5 stubs every 9.2 um in 0.6 um gaps of the partitions' south pin
       rows, fed by an M6 pair along the band that every M7 strap crosses
   * - Outline
     - L of 432.9 x 101.25 um with a 30.0 x 65.07 um notch, 43,833 um2 as
       a bounding box against the goal of 38,600 um2
   * - Top utilization
     - 36.0% at the floorplan and 42.6% placed, against the starting target
       of 52%
   * - Long leg
     - 402.9 x 101.25 um, aspect 3.98

The top's utilization, the leg's aspect and the die-area goal therefore
miss their targets after three attempts: SRAMs turned R90 (run 03), upright
SRAMs in a 30 um strip (run 21) and the strip sized from the routed demand
(run 31). Upright SRAMs set the floor. Under a 432.9 um wide die, with the
partitions' 62.1 um, the 2.97 um band and a strip no taller than the SRAMs'
28 um, the bounding box is already 40,300 um2, above the goal, and the
leg's aspect stays under 4.4. Taller, narrower partitions would shrink the
box but shorten the leg further, and wider, lower ones lengthen the leg but
widen the strip with it. These misses stay listed as open.

In the scan mode every tree is driven by ``scan_clk``, and the PHY ports
are timed against the mean arrival over all of them. Until run 29 the
trees stood up to 123 ps apart, and the band held about 1,900 hold cells
for each of subchannels 1 to 3, while the partitions' DFI, PHY and ring
clock pins, fed from different trees, stood up to 69 ps apart and missed
hold between their domains in the capture setting. With the trees brought
into line by the partitions' internal latency (section `14 Clock Trees, Scan
and Clock Gating`_), the sinks of all trees stand within 80 ps and the
top's hold cells fell from 20,200 to 7,684 (run 32).

15.3 Channels
-------------

The channels between partitions carry only the partitions' boundary spacing,
because the top routes horizontally only in the strip and crosses the
partitions on M7. The partitions step on a 0.576 um pitch common to the M3,
M5 and M7 tracks, so that their pins land on the top's tracks, and a channel
of at least 2.4 um rounded up to that pitch gives 2.5 um. The limit is 12
um, which leaves room to widen the channels if the router needs it.

15.4 Clock Insertion and Skew
-----------------------------

The insertion delay limit is 600 ps from port to sink in every mode. The
planned allocation for the longest route of each clock is given in the
following table (ps).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Segment
     - ``dfi_clk`` (``high``, ``low``)
     - ``scan_clk`` through the DFI mux
     - PHY clock to subchannel 0
     - ``ring_clk``
   * - Port to mux
     - 20
     - 110 (notch corner to north middle)
     - 20
     - 100 (west end to north middle)
   * - Mux cells
     - 80
     - 30
     - 80
     - 30
   * - Trunk to the farthest tap
     - 120
     - 120
     - 180
     - 120
   * - Tap to partition pin or SRAM clock pin
     - 40
     - 40
     - 40
     - 40
   * - Partition tree (from its abstract)
     - 200
     - 200
     - 200
     - 200
   * - Total
     - 460
     - 500
     - 520
     - 490

``scan_clk`` through the DFI mux is the longest route and leaves 100 ps of
the 600 ps limit. The skew limit is 80 ps within a domain. The taps of
``dfi_clk`` lie symmetrically about the mux, so the trunk is balanced by
construction. The port registers hang on balanced leaves within 30 ps of
the mean arrival, because the port budgets are counted from that mean. The
limit between a partition and its own SRAMs is 100 ps, taken from the
SRAM-to-partition path below.

The measured insertion of the latest sink of each tree in ``scan`` at SS,
split by segment, is given in the following table (ps) for run 29, before
the scan feed was redesigned, and for run 34 (commit ``7b486ac``). The
figures come from ``scripts/clock_segments.tcl``, which expands the clock
path of each tree's earliest and latest register in the flat timing
session of both routed levels.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Segment
     - DFI, run 29
     - DFI, run 34
     - PHY 3, run 29
     - PHY 3, run 34
     - ring, run 29
     - ring, run 34
   * - Port and scan root cell
     - 45
     - 31
     - 45
     - 31
     - 45
     - 31
   * - Scan feed to the test mux
     - 86
     - 90
     - 0
     - 0
     - 159
     - 90
   * - Delay cells on the scan branch
     - 174
     - 0
     - 273
     - 161
     - 0
     - 0
   * - Test mux (AO22)
     - 41
     - 39
     - 50
     - 45
     - 40
     - 39
   * - Trunk to the tap
     - 111
     - 114
     - 65
     - 62
     - 161
     - 118
   * - Delay cells at the tap or pin
     - 61
     - 0
     - 29
     - 0
     - 30
     - 0
   * - Leaf tree (top registers only in run 34)
     - 49
     - 0
     - 51
     - 0
     - 240
     - 0
   * - Partition tree, pin to flop
     - 189
     - 192
     - 167
     - 176
     - (top register)
     - 199
   * - Sink (ps)
     - 755
     - 465
     - 680
     - 474
     - 675
     - 477

The sinks are each tree's latest register, except PHY 3 in run 29, whose
latest sink was an SRAM clock pin at 756 ps and whose partition flop is
shown. In run 29 every scan branch was padded to the ring tree, whose mux stood at
the west end, 413 um from the scan port, and whose trunk ran back east to
the taps. With both test muxes above the middle of the leg and the
partition pins on their taps, the delay cells are left on the PHY trees'
scan branches alone, where the PHY trunks are shorter than the path through
the middle. In run 34 the insertion is 470 to 495 ps on every tree and the
sinks of all trees stand within 53.8 ps of each other at SS.

The PHY branches' padding is made of delay cells and the DFI and ring
paths mostly of trunk wire, whose delays scale differently from SS to FF.
Brought into step at SS, ``u_subchannel3``'s ring flops stand 17 ps after
its PHY flops at FF, and in release 1.0 the capture setting and ``scan``
missed hold by 15.9 ps at FF on the ring segment's synchronizers between
those domains (run 35). Brought into step at FF on the placed top's
estimated wires (run 33), they stood 28 ps apart at SS once routed.
Release 1.1 leaves the top's trees as they are and has the partition
tolerate the boundary skew budget of section `14 Clock Trees, Scan and
Clock Gating`_, by a hold ECO on its routed layout (run 37).

15.5 SRAM to Partition
----------------------

Each 320-bit word leaves the SRAMs at a PHY edge and is captured by the
partition's input register at the next edge. The budget of that path in
HIGH is given in the following table.

===============================================  =========
Item                                             ps
===============================================  =========
Period                                           1,000
SRAM clock to output (218 typical, +10% derate)  −240
Top wire, SRAM pin to partition pin              −60
Partition wire to the input register             −40
Setup                                            −25
Skew between partition and SRAMs                 −100
Setup uncertainty (3% of the period)             −30
Spare                                            505
===============================================  =========

In LOW the spare is 755 ps. The figure rests on the typical macro model and
is an estimate.

15.6 Port Budgets
-----------------

The top's port budgets are 40% of the period outside the block for the DFI
ports, 35% for the PHY-edge ports and 50% for the ring ports, counted from
the mean clock arrival at the port registers, so the clock latency is not
charged. In HIGH that leaves 600 ps inside for a DFI port, 650 ps for a PHY
port and 2,500 ps for a ring port, of which a register beside its pin uses
about 150 ps (clock to output or setup, pin wire, 30 ps of leaf spread and
the uncertainty). Inputs with a minimum delay of 0 need a little hold delay.

The partition's own budgets follow from the top's and from the floorplan,
since every partition port other than the PHY-edge ports meets a top
register or an SRAM in the strip above. They are listed in the following
table as the share of the period outside the partition.

.. list-table::
   :header-rows: 1
   :widths: 34 20 10 36

   * - Partition ports
     - Other end
     - Outside
     - Derivation (ps, HIGH)
   * - ``dfi_address_p*``, ``dfi_cs_p*``, ``dfi_wrdata_en_p*``,
       ``dfi_rddata_en_p*``, ``dfi_wrdata_cs``, ``dfi_rddata_cs``,
       ``dfi_ratio_low``, ``dfi_restart`` (in)
     - top port registers, ``freq_switch``
     - 20%
     - 60 clock to output, 60 top wire, 80 skew
   * - ``dfi_rddata``, ``dfi_rddata_valid``, ``dfi_ready``, ``dfi_idle``
       (out)
     - top port registers, ``freq_switch``
     - 30%
     - 60 top wire, 120 ``freq_switch`` logic, 25 setup, 80 skew
   * - ``wrfifo_data`` (in)
     - SRAM read data
     - 40%
     - 240 clock to output, 60 top wire, 100 skew
   * - ``wrfifo_pop`` (out)
     - SRAM ``ren``, read pointer
     - 35%
     - 60 top wire, 150 pointer logic, 25 setup, 100 skew
   * - ``phy_*``
     - top PHY pins
     - 35%
     - passes straight through to the top's 35%
   * - ``ring_*``
     - ``ring_decoder``
     - 40%
     - up to 450 um of buffered wire and skew, 2,000 of 5,000
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - top scan ports
     - 40%
     - as the top's scan budget

15.7 SLVT Share
---------------

At most 35% of the standard cells of each level may be SLVT, counted by the
project's own script over the kit cells of the level's netlist, leaving out
tap, fill and decap cells. The paths that need SLVT at SS and 0.63 V are the
per-lane beat select, the CA parity and the SRAM-to-partition path. The rest
of each level is expected to close on the higher threshold voltages.

15.8 IR Drop
------------

Static IR drop is limited to 2% per rail, 12.6 mV of 0.63 V. The limit is
shared, because the drops of the two levels add along one supply path. The
partition takes 0.8% (5.0 mV) from its M6 supply pins to its cells, and
the top takes 1.2% (7.6 mV) from its M7 straps to the partition pins, its
own cells and the SRAMs. The top's analysis counts 3 mW for each SRAM
(60 mW for the 20 macros) and applies each partition's own power, taken
from its workload run, at that partition's supply pins, which the sign-off
configuration of a hardened block does by default. The M7 straps are sized
for that total current.

The top's share is met with every SRAM clocked on every cycle, as in the
write-stream phase, and not only with the SRAM clock gates of section 14.1
saving their idle cycles. The SRAMs draw most of the top's current, and
the M7 straps, 10.8 um apart, stand over few of them, so their current
runs along M6 from the nearest M7 strap to the SRAMs' own M5 straps. From
release 1.3 the strip carries a second M6 pair midway between each two
core pairs, from the partitions' north edge to the die's, which halves that
path and doubles the M6 to M7 cuts over the SRAMs.

16 Results
==========

The results of this section were taken on the routed layout of run 35
(commit ``4dd7293`` for the layout, with the scripts of commit
``d97dfb1``), from the flat timing and simulation runs in ``build/flat``
and ``build/simchk``. Release 1.1 repeats both on the ECO netlists, in
``build/flat_eco`` and ``build/simchk_eco``, with the same figures (run 38,
commit ``5e332ed``), since its ECO leaves the top's clock muxes and trees
as they are.

Release 1.3's new layout of the top (run 41) gives, on the same checks:
160 of 160 gating checks passing at both grades, the least hold 37.8 ps;
the timed switch at DDR5-8000 16.625 / 14.375 ns and at DDR5-8800
15.017 / 13.590 ns on every subchannel with no loss, at seed 1, where the
DDR5-8000 simulation also shows six timing-check violations at one ring
register outside the reset window and the synchronizers, which are
listed as open. The tables below keep release 1.0's figures.

16.1 Clock-Gating Checks
------------------------

The enable of each ICG cell in the five ``clock_mux`` instances is checked
for setup and hold against the cell's own clock. ``scripts/gating_checks.sh``
makes these checks in the flat timing session of both routed levels, with
each level's parasitics extracted from its routed DEF, in ``high``, ``low``,
``scan`` and the capture setting, at SS and FF. A check without a result, a
report that cannot be parsed and a session that fails its link or its
parasitic annotation each count as a failure.

All 160 checks of run 35 pass. Their slacks (ps) are listed in the
following table, from the run's ``build/flat/gating_table.txt``. They are
equal in every mode and setting, because the select synchronizers and ICG
cells sit on the raw source clocks. The smallest setup slack is 741.5 ps at
SS and the smallest hold slack is 40.2 ps at FF.

===============  ============  ======  ========  ========  ========  ========  ========  ========  ========  ========
Mux              Enable        Check    high SS    low SS   scan SS  capt. SS   high FF    low FF   scan FF  capt. FF
===============  ============  ======  ========  ========  ========  ========  ========  ========  ========  ========
u_dfi_clk_mux    u_icg_h       setup      741.5     741.5     741.5     741.5     869.3     869.3     869.3     869.3
u_dfi_clk_mux    u_icg_h       hold       153.6     153.6     153.6     153.6      64.8      64.8      64.8      64.8
u_dfi_clk_mux    u_icg_l       setup      973.4     973.4     973.4     973.4    1106.7    1106.7    1106.7    1106.7
u_dfi_clk_mux    u_icg_l       hold       161.3     161.3     161.3     161.3      69.8      69.8      69.8      69.8
u_phy_clk_mux0   u_icg_h       setup      811.5     811.5     811.5     811.5     896.2     896.2     896.2     896.2
u_phy_clk_mux0   u_icg_h       hold        93.9      93.9      93.9      93.9      40.2      40.2      40.2      40.2
u_phy_clk_mux0   u_icg_l       setup     1028.7    1028.7    1028.7    1028.7    1131.5    1131.5    1131.5    1131.5
u_phy_clk_mux0   u_icg_l       hold       109.7     109.7     109.7     109.7      44.6      44.6      44.6      44.6
u_phy_clk_mux1   u_icg_h       setup      787.5     787.5     787.5     787.5     888.9     888.9     888.9     888.9
u_phy_clk_mux1   u_icg_h       hold       111.2     111.2     111.2     111.2      46.0      46.0      46.0      46.0
u_phy_clk_mux1   u_icg_l       setup     1029.9    1029.9    1029.9    1029.9    1131.7    1131.7    1131.7    1131.7
u_phy_clk_mux1   u_icg_l       hold       108.6     108.6     108.6     108.6      44.1      44.1      44.1      44.1
u_phy_clk_mux2   u_icg_h       setup      786.1     786.1     786.1     786.1     888.1     888.1     888.1     888.1
u_phy_clk_mux2   u_icg_h       hold       111.9     111.9     111.9     111.9      46.6      46.6      46.6      46.6
u_phy_clk_mux2   u_icg_l       setup     1025.9    1025.9    1025.9    1025.9    1130.0    1130.0    1130.0    1130.0
u_phy_clk_mux2   u_icg_l       hold       111.5     111.5     111.5     111.5      45.7      45.7      45.7      45.7
u_phy_clk_mux3   u_icg_h       setup      785.5     785.5     785.5     785.5     887.7     887.7     887.7     887.7
u_phy_clk_mux3   u_icg_h       hold       112.3     112.3     112.3     112.3      46.8      46.8      46.8      46.8
u_phy_clk_mux3   u_icg_l       setup     1021.7    1021.7    1021.7    1021.7    1128.1    1128.1    1128.1    1128.1
u_phy_clk_mux3   u_icg_l       hold       115.3     115.3     115.3     115.3      47.6      47.6      47.6      47.6
===============  ============  ======  ========  ========  ========  ========  ========  ========  ========  ========

16.2 Netlist Frequency Change
-----------------------------

``scripts/sim_timed_switch.sh`` simulates the routed top with its four
routed partitions in the four-state simulator, with the delays of both
levels annotated from SDF. The testbench's ``freq_round_trip`` test raises
the frequency-change handshake on all four subchannels from HIGH to LOW and
then back to HIGH. Writes run on every subchannel up to the drained wait
before each request, with reads between them, and run again once
``init_complete`` has risen. The testbench counts every write beat at the
DFI and at the PHY (one beat of one lane each, ten for each enabled phase),
and every credit taken and returned. A run passes when each switch ends
within 20 ns of its own request, no beat or credit is missing and the
testbench reports no error.

The inputs of the run are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Simulated
   * - Top netlist
     - ``build/dfi_gearbox/final.v`` of run 35
   * - Partition netlist
     - ``build/dfi_subchannel/final.v`` of run 33, in ``u_subchannel0`` to
       ``u_subchannel3``
   * - Cell models
     - The PDK's Verilog models with their specify blocks. LVT and SLVT
       cells are copies of the RVT models under their own names. The SRAM's
       behavioural model is timed at its pins.
   * - Delays
     - One SDF for each level, written by OpenSTA ``write_sdf`` at SS
       (0.63 V, 100 C) from the level's netlist and its SPEF, which is
       extracted from the routed DEF. Ports are driven and loaded as in the
       constraints. The maximum values are used, without derates.
   * - Not annotated
     - The top's 3,117 wires into its own output pins (at most 3.9 ps) and
       its 3,100 wires into partition pins (at most 11.1 ps), because the
       simulator places a wire delay at a cell input only. One of the
       67,840 wires of each partition, which the simulator reports as not
       placed without naming it.
   * - Timing checks
     - Reported, without acting on the flops

The testbench drives its inputs 100 ps after its clock edges and samples the
outputs 50 ps after them, as a design without delays allows. Every clock
port is therefore driven ahead of the testbench's clock by that clock's mean
arrival at its registers plus one offset common to all clocks, so that the
registers see the testbench's phases between clocks. A flat timing session
on the same netlists and parasitics sets the offset to 441.9 ps, the middle
of the range of 260.3 to 623.5 ps that the port paths of all eleven clocks
allow, which leaves at least 181 ps to either end for every clock.

At SS the marker of the command crossing reaches the first stage of its
synchronizer up to 276 ps after the DFI edge that launched it (174 to
276 ps over the four subchannels). A PHY edge inside that window would take
the marker one edge late, with a command latency of ten cycles plus the
phase, and the testbench accepts that edge for phases inside the window. In
run 35 no subchannel's phase falls inside its window, and every command
latency is 8.3 to 9.1 PHY cycles.

The switch times and counts of run 35 (``build/simchk/timed_switch_ss``)
are given in the following table.

==========  ===========  ===========  ==========  ==========  =======  ========  ======
Subchannel  HIGH to LOW  LOW to HIGH  Beats       Beats       Credits  Credits   Status
            (ns)         (ns)         sent        received    taken    returned
==========  ===========  ===========  ==========  ==========  =======  ========  ======
0                16.375       14.375       5,000       5,000      166       166  PASS
1                16.375       14.375       5,000       5,000      196       196  PASS
2                16.375       14.375       2,600       2,600      115       115  PASS
3                16.375       14.375       5,000       5,000      166       166  PASS
==========  ===========  ===========  ==========  ==========  =======  ========  ======

Every switch ends inside the 20 ns limit, and no beat or credit is lost.
The timing checks reported 2,101 violations up to 10 ns after the resets
were released, while the flops leave their unknown start and the
asynchronous resets are released, and none later. The run took 118 s.
The FF corner was not simulated.

16.3 DDR5-8800 Grade
--------------------

Release 1.1's routed layouts were timed, signed off and checked at the
DDR5-8800 grade in run 39, with no change to the layout, the netlists or
the views, and signed off again in run 40 with the bench running the
grade's own 909 ps. ``constraints/grade.tcl`` holds the grade table and reads
``DFI_GRADE`` (DDR5-8000 by default). The mode files, the sign-off
configurations of the grade, the design descriptions of the grade
(generated by ``scripts/grade.py``), flat timing, the gating table, the
timed switch and the hand-off constraints take the HIGH period from it.
The grade's figures (run 39; the timed switch and the throughput from run
40) against those of DDR5-8000 (runs 37 and 38) are listed in the
following table (ps unless stated).

=============================================  ==================  ==================
Figure                                         DDR5-8000           DDR5-8800
=============================================  ==================  ==================
Setup at SS, partition, sign-off               +327.1              +236.1
Setup at SS, top, sign-off                     +175.4              +84.4
Hold, partition / top, sign-off                +10.8 / +11.6       +10.8 / +11.6
Flat setup at SS, ``high``                     +176.1              +85.1
Flat setup at SS, ``low``, ``scan``, capture   +235.1              +144.1
Flat hold at FF, every setting                 +11.6               +11.6
Gating checks, least hold at FF                40.2                40.2
Timed switch HIGH-LOW / LOW-HIGH (ns)          16.375 / 14.375     16.267 / 13.590
Throughput, write and read (Gb/s)              320                 352.0
=============================================  ==================  ==================

The worst path at the grade runs from the top's DFI reset synchronizer to
the frequency sequencer's status synchronizer, through hold buffers that
the scan mode needs, and meets 909 ps with 85.1 ps. The bench runs every
clock at exactly the period it is given (454 and 455 ps halves at 909 ps)
and checks each clock's period in every run. The timed switch and the
throughput (720 words of 320 bits in 720 cycles of 909 ps) are taken at
909 ps in run 40; run 39 took them with the bench's clocks at 908 ps.
The DDR5-8000 switch time in the table is that of run 38, with release
1.2's bench. With release 1.2.1's bench the same netlists switch in
16.625 / 14.375 ns at seed 1 and 16.125 / 14.625 ns at seed 2 (run 40,
section 7): the time moves by 250 ps with the simulator's random start
state of the flops without a reset.

