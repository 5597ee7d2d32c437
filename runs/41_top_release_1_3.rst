==========================================================================
Run 41: release 1.3, the top laid out anew on release 1.1's ECO partition
==========================================================================

Run 41 lays the top, ``dfi_gearbox``, out anew on release 1.1's ECO
partition as released, and signs it off at both grades. The partition is
not laid out again; its sign-off at both grades was run again on this
machine, since the top's bench, under which the partition is tested, now
holds the gated SRAM wrapper (SIGNOFF PASS at both grades, 29 and 28
checks). Five changes go into the layout: clock gates on the write FIFOs'
SRAM ports (RTL; Yambol-DFI Specification, section 14.1 SRAM Clock
Gates), the DFI input port registers
and the SRAMs' write clocks on trees of their own under each DFI tap, a
second M6 pair over the strip, the notch pins clear of the notch, and 28
spare-cell groups. The flow is commit ``e4f7062``, the sign-off
configurations commit ``096c33b`` (the DDR5-8000 ones amended in the
release commit ``cf7d7b6``, section 7).

Five layouts were built on the way (a sixth, 41e, with the DFI input
trees on 41d's gates, was stopped in its tree step and not used); the
sections below give what each showed. Only 41h is signed off.

====== ============================================================== =================================
Layout Change against the one before                                  Outcome
====== ============================================================== =================================
41a    SRAM gates (ICGx2) at the leaf copies' places, fed from the    1 router marker, 16,991 hold
       leaves' inputs; notch pins 0.192 um off the edge; spares       cells (4,050 on SRAM inputs)
41d    gates fed one tree level higher; strip M6 pairs; the band's    0 markers; 14,720 hold cells
       rows 0.216 um short of the notch                               (3,024 on partition pins)
41f    ICGx5 gates at the leaves' inputs; DFI input registers on      stopped after repair: 4,035 hold
       sibling trees 25 ps ahead                                      cells on SRAM write data
41g    the SRAM write clocks on the DFI input registers' trees        10,493 hold cells, setup +106.1 ps
41h    as 41g with the input trees in line with the taps (0 ps)       10,791 hold cells, setup +162.2 ps
====== ============================================================== =================================

Hold cells are counted by ``scripts/hold_cells.py`` on each final netlist;
setup is the flow's own figure after routing, ``high`` at SS.

The main figures of release 1.3 against release 1.2.1 are listed in the
following table; the sections below give their sources.

=============================================== =================== =================== =================== ===================
Figure                                          1.2.1, DDR5-8000    1.3, DDR5-8000      1.2.1, DDR5-8800    1.3, DDR5-8800
=============================================== =================== =================== =================== ===================
Sign-off, top                                   OPEN, die area      OPEN, die area      OPEN, die area      OPEN, die area
Setup at SS / hold, top (ps)                    +175.4 / +11.6      +163.7 / +1.8       +84.4 / +11.6       +72.7 / +1.8
Power, workload at TT (mW)                      214.2               154.6               229.2               163.2
SRAMs' Liberty share (mW)                       110.3               50.7                121.1               55.2
IR drop, top, worst rail, of 0.63 V             1.23%               0.53%               1.31%               0.58%
The same, every SRAM clocked every cycle        1.23%               0.71%               1.31%               0.78%
Hold cells, top                                 10,348              10,791              same layout         same layout
Cell area, top, outside partitions and SRAMs    3,630.3 um2         3,697.2 um2         same layout         same layout
Router markers                                  16                  0                   same layout         same layout
Die area, top                                   43,833 um2          43,833 um2          same layout         same layout
Leg aspect / utilization placed                 3.98 / 42.6%        3.98 / 42.8%        same layout         same layout
=============================================== =================== =================== =================== ===================


1 SRAM clock gates
==================

The reason for the change after RTL freeze is the top's power report of
run 35: 110.32 mW of the block's 213.66 mW lay in the 20 SRAMs' typical
Liberty view, which charges the ``wclk`` and ``rclk`` pins at every edge.
Each SRAM now sits in ``sram_64x64_gated`` with one integrated clock gate
per port, enabled by ``push`` and ``pop``, with ``test_mode`` on the test
enable (Yambol-DFI Specification, section 14.1 SRAM Clock Gates). The
macro keeps ``wen_in`` and ``ren_in``, so the FIFO behaves cycle for cycle
as before.

On the RTL the bench passes (26 of 26 items) and coverage passes (3 of 3)
with the gates, and the top's mutant draw catches 30 of 30 and 20 of 20,
with 2 more mutants proved equivalent and replaced (a gate's enable whose
extra edges nothing uses).

The first layout (41a) placed an ``ICGx2`` where the leaf copy of earlier
releases stood. The SRAM's clock pin loads the gate with about 25 fF, and
the ``ICGx2`` drove it with an 84 ps slew and 47 ps of delay at FF, where
the leaf copy took about 25 ps: the SRAM clocks came late and the hold
cells on the SRAM inputs rose from 1,232 to 4,050. Feeding the gate one
tree level higher (41d) brought those to 2,118 but left the clocks early
elsewhere, and the hold cells on the PHY read data into the partitions
rose from 901 to 3,013. The design therefore uses ``ICGx5``, fed from the
leaf's input as the copy was (33.2 ps from clock to the SRAM pin at FF in
41h). The trees' balancing reads through a gate to its SRAM pin, as it
read the SRAM pin behind the copy before.

The 40 gates' own checks (the cell's setup and hold on ``ENA`` against
``CLK``) were read in a timing session of 41h's routed layout with its
extracted parasitics and each mode's constraints: all 40 are timed in
``high``, ``low`` and ``scan`` at SS and FF, with the worst setup
429.5 ps (``high`` at SS) and the worst hold 110.2 ps (at FF). The
sign-off's setup and hold checks, over every timed endpoint, pass at both
grades.

The power of the workload at TT is given in section 6.

2 Hold padding
==============

2.1 Cause
---------

Release 1.2.1's top was rebuilt on this machine from commit ``e8c0dd8``
(the same layout as release 1.1's). ``scripts/hold_cells.py`` counts
10,348 hold cells in its final netlist: 6,710 on the DFI port registers,
1,232 on SRAM inputs, 915 on partition pins, 813 on PHY outputs, 223 on
the ring decoder, 181 on reset gating and 149 on scan inputs. (Run 31's
and run 35's figures, 5,685 of 8,085 on the DFI inputs, were counted after
the tree's repair, before the routed repair added about 2,260 more.)

The worst hold paths into the DFI input registers at FF, read in a timing
session of that layout with its extracted parasitics, are these:

============================ ============================== ==============================
Figure (ps)                  ``high``, ``dfi0_wrdata[46]``   ``scan``, ``dfi3_wrdata[257]``
============================ ============================== ==============================
Reference register           ``u_port_regs3.push_data[36]``  ``u_port_regs1.pin_rddata[29]``
Its early clock arrival      207.6                           238.2
Capture clock, late          239.8                           276.3
Of which the two derates     22.3                            25.7
Of which the arrivals apart  9.9                             12.4
Uncertainty, hold time       10.0, 7.0                       10.0, 7.7
Input buffer and reset gate  30.7                            24.8
Hold cells, their delay      3, 37.6                         3, 49.0
Slack                        +19.1                           +18.1
============================ ============================== ==============================

The input delay counts from the reference register's clock pin, the
register nearest the mean arrival, and such a launch earns no
reconvergence credit, so the 5% derates, early on the reference's whole
clock path and late on the capture's, apply to about 220 to 260 ps each.
With the 10 ps uncertainty and the flop's hold time that is 39 to 43 ps,
against about 25 to 31 ps of natural path; the rest is the arrivals apart
and the repair's margin of 10 ps, met with whole cells of 11 to 16 ps. The
port registers themselves stand within 2.8 ps of their mean at FF and
4.5 ps at SS in ``high``. The derates, the uncertainty and the port
budgets are the specification's and stay; the layout's share is where the
reference register's clock lands against the port registers'.

2.2 Change and result
---------------------

Each DFI tap got a sibling cell, fed from the same trunk net, whose tree
clocks that tap's DFI input port registers (``push_data``, ``address``,
``cs``, the enables and the chip selects, 1,584 registers) and the write
clocks of its SRAMs, which those registers feed; the sibling's tree is
then brought into line with the tap's other sinks by the same delay cells
that balance the trees. Layout 41g clocked the input registers 25 ps
ahead of the rest at SS: it saved 300 more hold cells than 41h but cost
56 ps of setup in ``high`` at SS (+106.1 against +162.2 ps), which the
DDR5-8800 grade's 91 ps shorter period cannot spare, so 41h keeps the
trees in line (``DFI_INPUT_ADVANCE = 0``).

In 41h the scan mode's reference register is ``u_ring_decoder.segment_wdata[24]``,
whose early arrival, 244.3 ps, stands 30.7 ps before the capture's late
arrival at ``u_port_regs3.push_data[150]`` (38.1 ps in release 1.2.1), so
the worst DFI input takes two hold cells (27.9 ps) instead of three, with
+5.2 ps of slack; in ``high`` the worst DFI input has +11.9 ps.

================================ ============ ============
Hold cells by cause              1.2.1        1.3 (41h)
================================ ============ ============
DFI port registers (flop data)   6,710        4,297
SRAM inputs                      1,232        2,042
Partition pins                   915          1,173
PHY outputs                      813          2,071
Scan inputs                      149          758
Ring decoder, write FIFO, other  529          450
Total                            10,348       10,791
================================ ============ ============

The DFI inputs' padding fell by 2,413 cells (36%), and the total rose by
443 (4%). The SRAM inputs take 810 more, since the ``ICGx5`` clocks each
SRAM about 10 ps later than the leaf copy did; the PHY outputs take 1,258
more, and the scan inputs 609 more. These two were not traced path by
path: the scan mode's mean over every tree, from which the PHY outputs'
budget counts, lying on a later register, as it does for the DFI inputs
above, and the shift paths between the input registers' trees and the
rest of their taps would explain them. The total is therefore not reduced, and stays listed as open (integration
notes, section 13). The top's cell area outside the partitions and SRAMs
is 2,861 um2 placed and 3,822 um2 routed in 41h, against 2,833 and
3,755 um2 in release 1.2.1.

3 Router markers
================

Release 1.2.1's top left 16 markers in the router's checker, not 15: the
15 shorts on M5 where the notch ports abutted the notch, and one
end-of-line keep-out on M2 where the VSS rail at the die's south edge
ended on the notch's corner (x 402.876 to 402.894 um). The notch ports now
stand 0.192 um above the edge (``NOTCH_PIN_EDGE_GAP``), which 41a showed
clears all 15, and the PHY band's rows stop 0.216 um short of the notch
(``ROW_NOTCH_SETBACK``), which 41d showed clears the last. 41h's checker
ends with no marker, and the floorplan check takes notch pins up to
0.3 um above the edge. The row ``top_route_markers`` is removed from the
pending list.

4 IR drop
=========

In release 1.2.1's grid the M7 straps, 10.8 um apart per net, stand over
few of the SRAMs (none over ``u_write_fifo0.u_sram0``), so each SRAM's
current runs along the core's M6 pairs, 5.4 um apart, from the nearest M7
strap to its own M5 straps. By the sign-off's layer resistances (M6
0.38 ohm per square, V5 11.8 and V6 8.2 ohm per cut) that path holds most
of the drop. The strip now carries a second M6 pair midway between each
two core pairs, from the partitions' north edge to the die's; over each
SRAM that gives 11 VDD straps on M6 in place of 5. Global routing took it
with no overflow. A macro grid's M6 was tried first and dropped, since
pdngen then cut the core's M6 straps at each SRAM.

The top's drop in run 41 is given in the following table, in mV and as
shares of 0.70 V (the sign-off's basis) and 0.63 V (the specification's),
against the top's 1.2% (8.40 and 7.56 mV). The sign-off's IR check gives
the drop with the SRAM clock gates working; the configurations
``dfi_gearbox_sram_clocks_on`` and ``dfi_gearbox_sram_clocks_on_8800``
give it with every SRAM clocked on every cycle (``--only power,ir``, the
gates' cell replaced by a model that passes every edge), at the power of
that case.

=========================== ========== =================== =================== ===================
Case                        Power (mW) VDD                 VSS                 Release 1.2.1, VDD
=========================== ========== =================== =================== ===================
DDR5-8000, gates working    154.6      3.33, 0.48%, 0.53%  3.34, 0.48%, 0.53%  7.77, 1.11%, 1.23%
DDR5-8000, every SRAM on    214.6      4.50, 0.64%, 0.71%  3.98, 0.57%, 0.63%  (the same case)
DDR5-8800, gates working    163.2      3.64, 0.52%, 0.58%  3.66, 0.52%, 0.58%  8.27, 1.18%, 1.31%
DDR5-8800, every SRAM on    229.6      4.94, 0.71%, 0.78%  4.23, 0.60%, 0.67%  (the same case)
=========================== ========== =================== =================== ===================

The partition's own drop, from its sign-offs of run 41, is 0.76 / 0.87 mV
(VDD / VSS) at DDR5-8000 and 0.83 / 0.96 mV at DDR5-8800. The two levels
added, with every SRAM on, give 5.26 mV on VDD and 4.85 mV on VSS at
DDR5-8000 (0.83% and 0.77% of 0.63 V) and 5.77 and 5.19 mV at DDR5-8800
(0.92% and 0.82%), within the 2% of each rail. The top's share of 1.2% of
0.63 V is met at both grades in both cases.

5 Spare cells
=============

28 groups (196 cells: a tie-low cell, two inverters, a NAND2, a NOR2, an
AO22 and a flop each) stand on the rows of the PHY band and the strip,
placed after scan stitching and timing repair and kept ``dont_touch``
except the flops. The finish step lists them in ``reports/6_spares.txt``,
and ``scripts/spare_table.py`` writes the integration notes' table from
it; its ``--check`` passes on the notes and fails on a copy with one group
renamed ("FAIL spare table: ... differs from ...").

6 Power
=======

The workload's power at TT (``test=workload``, ``high``) before and after
is given in the following table (mW). Release 1.2.1's figures come from
power-only runs of the sign-off on its top, rebuilt on this machine from
commit ``e8c0dd8``, with each partition at its own sign-off's power
(7.64 and 8.37 mW); their totals equal runs 38 and 40 (214.2 and
229.2 mW). Release 1.3's come from its sign-offs. The SRAMs' Liberty
share is the sum over the 20 macros in the power report's instance list;
the macros' figure also holds the set 3 mW of each SRAM (60 mW) and the
four partitions.

=============================== ========== ========== ========== ==========
Group                           1.2.1 8000 1.3 8000   1.2.1 8800 1.3 8800
=============================== ========== ========== ========== ==========
Clock network                   2.98       2.94       3.27       3.22
Sequential cells                5.01       5.01       5.49       5.50
Combinational cells             5.33       5.40       5.83       5.91
Macros                          200.88     141.28     214.59     148.61
Of which the SRAMs' Liberty     110.32     50.72      121.11     55.15
Total                           214.21     154.63     229.18     163.24
=============================== ========== ========== ========== ==========

The SRAMs' Liberty share falls by 54% at DDR5-8000 and the block's power
by 28%. With every SRAM clocked on every cycle (section 4) the SRAMs'
share is back at 121.1 mW at DDR5-8800 and the block at 229.6 mW.

7 Sign-off and own checks
=========================

The partition's sign-off of release 1.1 was run again at both grades on
this machine, with the top's bench now holding the gated SRAM wrapper
(the partition is tested where it stands). Its first DDR5-8000 run could
not build the bench, since the partition's bench files lacked the wrapper
and the sign-off's simulator then found no model for the gate's cell
(ERROR in bench, gatesim, power and IR); commit ``18c420d`` adds the file,
and both runs pass: SIGNOFF PASS with 29 checks at DDR5-8000 (2,579 s)
and 28 at DDR5-8800 (2,286 s), setup +327.1 / +236.1 ps and hold
+10.8 ps, as in runs 37 and 40.

The top's sign-off of release 1.3, with ``--record``, gives these
verdicts:

- DDR5-8000: SIGNOFF OPEN on the die-area goal alone, 28 checks passing
  (3,189 s): setup +163.7 ps at SS, hold +1.8 ps (``scan`` at FF), 320 /
  320 Gb/s, coverage 100% / 99.6%, mutants 30 of 30 and 20 of 20, power
  154.6 mW, IR 0.48% of 0.70 V, clocks 21 of 21, levels reading the
  partition's PASS, cell area 3,697.2 um2. A first run (3,548 s) gave the
  same verdict and checks but counted each partition at 8.37 mW, the power
  of the partition's DDR5-8800 run, which the sign-off takes when the
  configuration names no report and that run is the later one (157.5 mW,
  IR 0.52%); the DDR5-8000 configurations now name the partition's
  DDR5-8000 report, and the run was repeated, with ``--record``.
- DDR5-8800: SIGNOFF OPEN on the die-area goal alone, 28 checks passing
  (3,384 s): setup +72.7 ps at SS, hold +1.8 ps, 352 / 352 Gb/s, coverage
  100% / 99.6%, mutants 30 of 30 and 20 of 20, power 163.2 mW, IR 0.52% of
  0.70 V, clocks 21 of 21, levels reading the partition's PASS at the
  grade.

Excerpts of both reports are in ``runs/signoff/dfi_gearbox_run41.txt``
and ``runs/signoff/dfi_gearbox_8800_run41.txt``.

The project's own checks on release 1.3's netlists, run with the steps'
own commands of ``scripts/signoff_all.sh`` (section 8), gave:

========================== ======== =====================================================
Step                       Result   Figures
========================== ======== =====================================================
views                      PASS     20 of 20 read-back checks; top setup 162.2 ps, hold
                                    3.1 ps (1,402 s)
partition_floorplan        PASS
top_floorplan              FAIL     listed: utilization 42.8% placed, leg 3.98 to 1; every
                                    other item passes, the notch pins among them
reset_xcheck               PASS
netlist_switch             PASS     383 s
scan_shift                 PASS
flat_timing_test           PASS*    setup +293.9 ps SS, hold +2.3 ps FF; boundary skew
                                    77.6 / 37.7 ps; skew over every tree 82.2 / 84.3 ps
                                    at SS, over 80 (listed)
flat_timing_mission        PASS     setup +163.7 ps SS, hold +8.3 ps FF
flat_timing_mode_files     FAIL     listed: hold -4.5 ps (scan) and -3.6 ps (capture) at FF
gating_table               PASS     160 of 160, least 37.8 ps
timed_switch               FAIL     16.625 / 14.375 ns, no loss; 6 timing-check violations
                                    at one ring register (listed)
hold_cells                 PASS     10,791
ir_sram_clocks_on          (run     the script's command, stopped here and run with its
                           apart)   own output folder (section 4)
views_8800                 PASS     read-back of the grade's constraints (1,216 s)
flat_timing_test_8800      FAIL     listed: skew over every tree 82.2 / 84.3 ps at SS;
                                    setup +202.9 ps SS, hold +2.3 ps FF
flat_timing_mission_8800   PASS     setup +72.7 ps SS, hold +8.3 ps FF
gating_table_8800          PASS     160 of 160, least 37.8 ps
timed_switch_8800          PASS     15.017 / 13.590 ns, no loss; no violation outside
                                    the resets and the synchronizers
ir_sram_clocks_on_8800     (run     as ir_sram_clocks_on
                           apart)
========================== ======== =====================================================

\* The step passed under the flat timing script's count of that moment,
which held only the flat timing checks' own lines and so let the clock
budget's FAIL of the skew over every tree pass. The script now counts
every check of the run (``scripts/flat_timing.sh``), under which this
step fails on that one item, and the item is listed.

8 ``make signoff`` and what ran
===============================

``scripts/signoff_all.sh`` now builds release 1.3: the partition chain as
released, then two sequences side by side, the sign-offs of both levels at
both grades one at a time, and the top's layout, hand-off views, own
checks and IR analyses. Its critical path is the four sign-offs after the
partition chain, about 14,000 s (four hours) on this machine class by this
run's step times.

It was not run as one command from a clean clone in this session: the
session had to land within six hours, and the layouts of section 1 and 2
came first. What ran, on this machine, in this order and side by side:

1. The partition chain, ``make gds abstract timing-final`` of
   ``dfi_subchannel`` and ``make gds abstract timing-start timing-final``
   of ``dfi_subchannel_eco`` (823 s together).
2. The partitions' sign-offs, one after the other (section 7).
3. Layouts 41a to 41h, each in a work tree and build folder of its own,
   41h from the flow files of commit ``e4f7062`` (byte for byte but for
   documents); its build folder became ``build/dfi_gearbox``, where
   ``make gds-top`` then found every stage up to date.
4. ``make timing-final-top image-top abstract-top`` (224 s), the top's
   sign-offs with ``--record`` one after the other, the DDR5-8000 one
   twice (section 7), and beside them the own checks of section 7 with the
   script's commands and environment.
5. The IR analyses of section 4, with the commands of the script's
   ``ir_sram_clocks_on`` steps into folders of their own.
6. CI on a clean clone of commit ``096c33b``, with an empty HOME and a bare
   PATH: 16 passed, 0 failed, 1,735 s.

Release 1.2.1's top for the comparisons was rebuilt from commit
``e8c0dd8`` in a work tree of its own, on the same partition builds.

