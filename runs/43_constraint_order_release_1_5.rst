=====================================================================
Run 43: release 1.5, mode constraints read on extracted wires
=====================================================================

Run 43 mends why flat timing with the top's mode files missed hold in the
capture setting on release 1.4's layout, lays both levels out anew with
the mended flow and signs them off at both grades. The RTL, the limits,
the constraints and the layout settings are those of release 1.4; only
the order in which the flow's stages and the flat timing script read the
constraints and the wires changed.

1 The miss and its cause
========================

The test is ``make signoff``'s step ``flat_timing_mode_files``: flat
timing of both routed levels, the four partitions as modules with their
extracted parasitics, with the top's mode files ``scan.sdc`` and
``capture.sdc`` resolved on the flat netlist, at SS and FF. Release 1.3's
layout was rebuilt from commit ``cf7d7b6`` for this run (its flow is
deterministic; the rebuilt layout gives release 1.3's figures). The
figures at FF are given in the following table. The runs of this record
on the older layouts were made at FF only; at SS the released layouts
passed in runs 41 and 42, and run 43's layout passes (+253.7 ps setup,
+39.3 ps hold).

================================ ====================== ====================== ======================
Layout, script                   ``scan``, hold (TNS)   Capture, hold (TNS)    Worst endpoints
================================ ====================== ====================== ======================
1.3, as released                 -4.5 ps (-98.0 ps)     -3.6 ps (-51.5 ps)     DFI inputs into
                                                                               ``u_port_regs1``
1.4, as released                 +7.7 ps                -6.6 ps (-895.3 ps)    DFI inputs into
                                                                               ``u_port_regs0``
1.3, mended script               -0.8 ps (-1.7 ps)      -2.9 ps (-26.9 ps)     DFI inputs into
                                                                               ``u_port_regs1``
1.4, mended script               +7.7 ps                +5.7 ps                -
Run 43's layout, mended script   +5.5 ps                +1.4 ps                -
================================ ====================== ====================== ======================

Release 1.3's figures in the pending list (TNS -19.9 and -15.4 ps over
5 endpoints) were sums over the five endpoints that the report lists; the
timer's totals, above, are -98.0 and -51.5 ps. On like figures the
capture setting's total grew from -51.5 to -895.3 ps with release 1.4's
layout.

The port budgets count from the register nearest the mean clock arrival
(``at_mean_arrival``, an SDC procedure of the sign-off command), chosen while
the SDC is read, and the DFI inputs' minimum budget of 0 counts from that
register's early arrival. ``scripts/flat_timing.tcl`` read the SDC before
the SPEF, so the register was chosen on a tree without wire delays. The
registers chosen at FF with and without the wires, each with its distance
from the mean and its early arrival on the extracted wires, are given in
the following table.

=========== ======================================================= ================ ===========
Layout,     Register chosen, without wires / with them              From the mean    Early
setting                                                                              arrival
=========== ======================================================= ================ ===========
1.4,        ``u_write_fifo1.clear_ack``                             -14.3 ps         230.8 ps
capture     ``u_subchannel1/u_cmd_crossing.out_entry[3]``           0.0 ps           243.2 ps
1.4,        ``u_subchannel1/u_cmd_crossing.out_entry[45]``          +0.9 ps          246.8 ps
scan        ``u_port_regs0.push_data[48]``                          0.0 ps           245.6 ps
1.3,        ``u_subchannel2/u_read_aligner.select[32]``             -2.5 ps          242.9 ps
capture     ``u_subchannel2/u_rd_pipe1.stage[26]``                  0.0 ps           243.5 ps
1.3,        ``u_port_regs0.address[11]``                            -4.0 ps          242.0 ps
scan        ``u_subchannel0/u_cmd_crossing.read_alive``             0.0 ps           245.7 ps
=========== ======================================================= ================ ===========

In release 1.4's capture setting the register chosen without wires was
``clear_ack`` of a write FIFO, one of the registers that release 1.4
added, whose clock arrives 14.3 ps before the mean over every
``scan_clk`` register once the wires are counted. Every DFI input's
budget therefore started 12.4 ps earlier than it does from the register
that sign-off's order chooses, and every DFI input with less than that in
hand failed: hence the total. The mended script reads release 1.4's
layout at +5.7 ps (-6.6 + 12.4 = 5.8 ps, within rounding).

The same order held in the flow. Every stage past the clock tree read the
mode SDCs right after ``read_db``, so the repairs counted the port budgets
from registers chosen without wires, while sign-off reads the SDC after
extracting the layout. On release 1.4's top, timed one corner at a time,
the two choices stand up to 7.4 ps apart (``ring_clk`` in ``high`` at SS:
-9.9 ps from the mean without wires against -2.5 ps with them;
``scan_clk`` in the capture setting at SS: +8.9 against +2.4 ps); on
release 1.4's partition, up to 3.9 ps (``scan`` at FF).

2 Mend
======

- ``scripts/flat_timing.tcl`` reads the parasitics of both levels before
  the SDC. The SDC sets the port loads before it asks for an arrival, so
  the loads still reach the nets' reduced models; a second read of the
  parasitics after the SDC gave the same figures on release 1.4's layout.
  ``scripts/eco_path_groups.tcl``, a diagnostic outside the build, reads
  them in the same order.
- ``flow/scripts/read_modes.tcl``, ``top_modes.tcl`` and ``eco_modes.tcl``
  define the scenes and the wire values only, and give
  ``read_mode_constraints``. Each stage past the tree calls it once its
  wires are there: after ``estimate_parasitics -placement`` in the tree
  repairs and ahead of the timing-driven global routes (with the tree
  stage's clock-wire value), after extracting the detailed routes ahead of
  the routed repair, and after extracting the start of the partition's
  hold ECO. The tree stages read the constraints before the tree, as
  before, where no register is chosen.

Extracting before the routed repair leaves the routed database unchanged:
the DEF of release 1.4's routed partition written before and after an
extraction is the same byte for byte.

3 Layout
========

Both levels were laid out anew with the mended flow (``make gds abstract
timing-final image DESIGN=dfi_subchannel``, then the ECO partition and the
top; about 7, 3 and 13 minutes). The partition was redone from its clock
tree on, whose database came out the same as release 1.4's; the top was
redone from its synthesis on, which reads the partition's timing views.
They are compared with release 1.4's in the following table, from the
flow's own reports (setup in ``high`` at SS, hold worst over modes at FF)
and ``scripts/hold_cells.py``.

=================================== ======================= =======================
Figure                              Release 1.4 (run 42)    Release 1.5 (run 43)
=================================== ======================= =======================
Partition, setup / hold, routed     +344.4 / +11.1 ps (ECO) +341.8 / +5.9 ps (ECO)
Partition, hold buffers of the ECO  774                     790
Top, setup / hold, routed           +181.2 / +11.8 ps       +110.4 / +10.1 ps
Top, global-route overflow          0                       0
Top, router markers                 0                       0
Top, hold cells                     11,057                  11,589
Top, utilization placed             43.2%                   42.8%
=================================== ======================= =======================

The top lost 70.8 ps of setup in ``high`` at SS. Its worst path is now
``u_freq_switch.u_sync_status.stage[11]`` to the partition pin
``u_subchannel0/dfi_restart``: +115.5 ps in a timing session of the
top's final netlist on its extracted wires, against +203.9 ps for the same
path on release 1.4's layout, whose worst path lay elsewhere (+187.5 ps).
The partition's setup time at that pin rose from 200.1 to 233.0 ps (its
netlist now has a hold buffer ahead of a smaller input buffer on
``dfi_restart``), and the top's route to the pin takes eight repeaters
instead of four (arrival 847.2 against 792.2 ps). The DFI input registers
take 537 more hold cells (5,127 against 4,590). Neither change was traced
further than this.

4 Sign-off
==========

Each sign-off ran whole with ``--record``, which writes the run's figures
into ``runs/signoff.csv`` instead of comparing them, so the record check
reads not applicable in these four runs. Short excerpts are in
``runs/signoff/*_run43.txt``. The results are given in the following
table.

=================================== ================================ ================================
Figure                              DDR5-8000                        DDR5-8800
=================================== ================================ ================================
Partition verdict                   SIGNOFF PASS, 28 checks          SIGNOFF PASS, 27 checks
Partition setup / hold              +348.0 / +7.2 ps                 +257.0 / +7.2 ps
Partition power, IR VDD / VSS       7.57 mW, 1.02 / 1.02 mV          8.30 mW, 1.12 / 1.12 mV
Partition mutants                   29 of 30, 17 of 20               29 of 30, 17 of 20
Top verdict                         SIGNOFF OPEN, 28 checks pass,    SIGNOFF OPEN, 28 checks pass,
                                    open on the die-area goal        open on the die-area goal
Top setup / hold                    +115.5 / +8.1 ps                 +24.5 / +8.1 ps
Top throughput, write / read        320 / 320 Gb/s                   352 / 352 Gb/s
Top power, IR VDD / VSS             154.9 mW, 3.30 / 3.31 mV         163.6 mW, 3.61 / 3.63 mV
Top coverage, lines / branches      100% / 99.6%                     100% / 99.6%
Top mutants                         27 of 30, 19 of 20               27 of 30, 19 of 20
Cells, partition / top              15,235 / 10,914                  same netlists
Die area, partition / top           6,133.4 / 43,833 um2             same layouts
=================================== ================================ ================================

The sign-off's hold at the partition fell from +11.3 to +7.2 ps (``scan``
at FF) and at the top from +9.9 to +8.1 ps against release 1.4; both meet
the target of 0.

5 Own checks
============

``make signoff``'s checks sequence ran on the final netlists with the
script's commands and environment: 19 steps passed and 1 failed, the
listed miss of the top's floorplan. Its results are given in the
following table.

=============================== ================================== ==================================
Step                            DDR5-8000                          DDR5-8800
=============================== ================================== ==================================
Hand-off views and read-back    pass, 20 of 20                     pass
Floorplan, partition            pass                               same layout
Floorplan, top                  fail: utilization placed 42.8%,    same layout
                                leg aspect 3.98 (listed)
Reset X-check, netlists         pass                               same netlists
Frequency switch, zero delay    pass                               same netlists
Scan shift, 36 chains           pass                               same netlists
Flat timing, ``scan`` and       pass: setup +253.7 ps SS, hold     pass: setup +162.7 ps, hold
capture                         +5.5 ps FF; skew over every tree   +5.5 ps; same trees
                                64.9 / 70.6 ps SS, 51.7 ps FF;
                                boundary skew 58.3 / 37.1 ps
Flat timing, ``high`` and       pass: setup +124.8 ps SS, hold     pass: setup +33.8 ps, hold
``low``                         +9.9 ps FF                         +9.9 ps
Flat timing, mode files         pass: hold +5.5 ps (``scan``) and  not run at the grade
                                +1.4 ps (capture) at FF
Gating table                    160 of 160, least 38.6 ps          160 of 160, least 38.6 ps
Timed switch, SS delays         16.625 / 14.375 ns, no loss; no    16.266 / 13.591 ns, no loss; no
                                timing-check violation outside     timing-check violation outside
                                the reset windows and 4 at         the reset windows and 12 at
                                synchronizers                      synchronizers
Hold cells, top                 11,589                             same netlist
IR, every SRAM clocked          VDD 4.47 mV, VSS 4.37 mV           VDD 4.75 mV, VSS 4.79 mV
                                (0.71% / 0.69% of 0.63 V),         (0.75% / 0.76% of 0.63 V),
                                214.5 mW                           229.5 mW
=============================== ================================== ==================================

Flat setup in ``high`` at SS fell by 62.7 ps at both grades against
release 1.4 (+187.5 to +124.8 ps at DDR5-8000, +96.5 to +33.8 ps at
DDR5-8800), with the new layout of section 3.

6 What ran
==========

The steps ran on this machine in the following order. Together they are
``make signoff``'s steps, with ``--record`` added to each sign-off; the
script was not run as one command.

1. The flat-timing step with the top's mode files, at FF, on release
   1.4's layout as built for run 42 and on release 1.3's, rebuilt from
   commit ``cf7d7b6`` in a build folder of its own, each with the script
   as released and with the mended one (section 1). Release 1.4's layout
   was also rebuilt from commit ``06ae4ff`` in a build folder of its own,
   with the same DEF as released, to compare the stages' reports
   (section 3).
2. ``make gds abstract timing-final image DESIGN=dfi_subchannel`` and
   ``make gds abstract timing-start timing-final image
   DESIGN=dfi_subchannel_eco``, then ``make gds-top timing-final-top
   image-top abstract-top``, at commit ``96b69f1``.
3. The partition's sign-off at DDR5-8000, then at DDR5-8800, then the
   top's at DDR5-8000 and at DDR5-8800, one at a time (about 1,133, 1,046, 1,818 and 1,627 s).
4. Beside them, ``make signoff``'s checks sequence, with the script's
   commands and environment (section 5).
5. CI on a clean clone of commit ``040d112``, with an empty HOME and a
   bare PATH: 18 passed, 0 failed, 1,026 s.
6. CI on a clean clone of commit ``66e3275``, with an empty HOME and a
   bare PATH: 18 passed, 0 failed, 912 s.
7. The partition's sign-off at DDR5-8000 again, without ``--record``, at
   commit ``66e3275``: SIGNOFF PASS, 29 checks, its record check matching
   18 of 18 figures (``runs/signoff/dfi_subchannel_eco_run43_record.txt``).
8. The top's sign-off at DDR5-8000 again, without ``--record``, at commit
   ``ac31c2b``: SIGNOFF OPEN on the die-area goal alone, 29 checks pass,
   its record check matching 18 of 18 figures
   (``runs/signoff/dfi_gearbox_run43_record.txt``).
