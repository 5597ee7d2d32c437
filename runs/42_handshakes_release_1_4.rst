=====================================================================
Run 42: release 1.4, update and status handshakes on a new layout
=====================================================================

Run 42 lays out both levels anew on the mended RTL and signs them off at
both grades. Three faults in the register handshakes were mended, the raw
reset bound now follows the grade's HIGH period, and the gearbox flow's
comments give the settings in force. The partition is laid out with its
flow and its hold ECO as scripted stages, and the top with release 1.3's
flow on that ECO partition. No limit, layout setting or ECO script
changed, except that the partition's core is now held at its released
size (section 3).

1 Faults and mends
==================

The faults, their causes and the mends are listed in the following table.

================================= ========================================= =========================================
Fault                             Cause                                     Mend
================================= ========================================= =========================================
``UPDATE.pending`` stays 1 after  The ring side started a reload on each    The PHY side answers a request that is
a second PHY-side or DFI reset    rise of the reload request, and the PHY   already up when it leaves reset without
during a reload, and a second     side loaded from any request that was up  loading it, takes only a request raised
transfer waits behind traffic     when it left reset, so the two sides      after it has seen the request low, and
                                  disagreed on which reset a transfer       asks for its reload by level once armed.
                                  answered                                  Each PHY-side reset gets one reload.
A ring reset loses an ``UPDATE``  The ring reset cleared ``transfer_req``   The ring reset keeps the transfer and
transfer whose copy was taken     at once, before the PHY side could take   clear requests up until the PHY side
                                  it with the path empty                    answers, and drops them at once only
                                                                            while the PHY side is in reset or not
                                                                            armed. The answers cross in
                                                                            synchronizers that the ring reset does
                                                                            not clear. The top's ``FIFO_STATUS``
                                                                            clear, which had the same pattern,
                                                                            follows it with a ``clear_ready`` level.
``FREQ`` shows the target code    The code and the busy flag were two       FREQ crosses as one register holding
with [4] at 0 when a switch       registers set one DFI edge apart, each    ``{code ^ busy, code}``, so each change
starts                            synchronized on its own                   is one bit of a Gray-coded pair
Raw reset bound 10% loose at      Fixed 1,000 ps in both levels'            One HIGH period of the grade (909 ps at
DDR5-8800                         crossing constraints                      DDR5-8800), from the grade setting
================================= ========================================= =========================================

On the mended RTL the locked bench passes (26 of 26 items), coverage
passes (3 of 3) and the four-state reset check passes, on the RTL and on
both levels' synthesized netlists.

2 Tests
=======

Each fault has a test of its own in ``tests/handshakes``, run by
``scripts/test_handshakes.sh``. Each was run on the RTL of commit
``78dad69``, before the mend, and on the mended RTL, with the results in
the following table.

=========================== ========================================== ============ ============
Test                        Trials                                     ``78dad69``  Mended
=========================== ========================================== ============ ============
``reload_reset``            second reset at 232 points of a reload     50 of 232    pass
                            (``rst_phy_n1``, ``rst_dfi_n``)
``ring_reset_transfer``     ring reset at 9 points around the          7 of 9       pass
                            ``UPDATE`` write's response
``freq_switch_start``       50 switches, FREQ read every ring cycle    14 of 50     pass
=========================== ========================================== ============ ============

The failing trials show the three faults: ``UPDATE`` at 1 while
traffic runs after a second ``rst_phy_n1``, the old delays in force at the
PHY pins after the ring reset, and 0x02 or 0x01 read before 0x12 or 0x11.
The ``rst_dfi_n`` trials of ``reload_reset`` did not fail on the old RTL at
any of the ten ring alignments tried, so they guard the mend without
having shown the fault. ``reload_reset`` starts traffic in the first cycle
with ``init_complete`` at 1; the integration notes' power-up order also
waits for ``UPDATE`` to read 0, and with that wait the old RTL passed.

The mutant draw of the top's function run left four mutants alive, and the
partition's sign-off four more. ``tests/directed`` holds a test for each,
run by ``scripts/test_directed.sh --mutants``, which applies each one-line
patch to a copy of the RTL and expects a failure. The results of
``scripts/test_directed.sh --mutants`` are given in the following table.

================================================= =============== ==========================================
Mutant (sign-off draw)                            Verdict         Test
================================================= =============== ==========================================
delay pipe's count not cleared in reset (top)     caught          every test, four-state only: the count
                                                                  stays X and ``init_complete`` never rises
``~done`` in FREQ's busy term stuck at 0 (top)    caught          ``reinit_freq_busy``
transfer request dropped in a ring reset (top)    caught          ``ring_reset_update``,
                                                                  ``ring_reset_update_switch``
clear request dropped in a ring reset (top and    equivalent      ``ring_reset_status_clear``,
partition)                                                        ``ring_reset_clear_switch`` pass on it
write shifter's phase reset value (partition)     caught          ``reset_idle``: ``dfi_idle`` drops for two
                                                                  to three DFI cycles after a PHY reset
clear hold losing its acknowledge term            caught          ``ring_reset_clear_switch``, 3 of 24
(partition)                                                       switch starts hit
transfer taken again while acknowledged           equivalent      ``ring_reset_update_switch`` passes on it
(partition)
================================================= =============== ==========================================

The two judged equivalent rest on the documented clocks. The PHY side
samples a clear request within the ring cycle that the request stays up,
with about 0.1 ns of that cycle left by the longest PHY clock stop of a
switch (about 3.6 ns), and a repeated take loads the same copy into empty
pipes. ``reset_idle`` reads the partition's ``dfi_idle`` inside the top,
as the Yambol-DFI Interface Specification, section 4, defines it.

3 Layout
========

The partition's core was sized from its cell area, and the registers added
to the ring segment widened it by two sites (98.874 um). The top places
its M5 supply pairs by the partition's width, while the partition's south
pin gaps assume the released width, so the top's floorplan stopped on a
stub 0.072 um from a partition pin. The partition now holds its core at
222 rows of 1,789 sites, the released outline (98.766 x 62.1 um), at 54.0%
utilization, and the top's floorplan passes.

The layouts are compared with release 1.3 in the following table, from
the flow's own reports (setup in ``high`` at SS, hold worst over modes at
FF) and ``scripts/hold_cells.py``.

=================================== ======================= =======================
Figure                              Release 1.3 (run 41)    Release 1.4 (run 42)
=================================== ======================= =======================
Partition, setup / hold, routed     +327.1 / +10.8 ps       +344.4 / +11.1 ps (ECO)
Partition, hold buffers of the ECO  as release 1.1          774
Top, setup / hold, routed           +162.2 ps / -           +181.2 / +11.8 ps
Top, global-route overflow          0                       0
Top, router markers                 0                       0
Top, hold cells                     10,791                  11,057
Top, utilization placed             42.8%                   43.2%
=================================== ======================= =======================

The top's floorplan is release 1.3's, with the same outline (43,833 um2),
strip (36.18 um), PHY band and 28 spare-cell groups.

4 Sign-off
==========

Each sign-off ran whole with ``--record``, which writes the run's figures
into ``runs/signoff.csv`` instead of comparing them, so the record check
reads not applicable in these four runs. Short excerpts are in
``runs/signoff/*_run42.txt``. The results are given in the following
table.

=================================== ================================ ================================
Figure                              DDR5-8000                        DDR5-8800
=================================== ================================ ================================
Partition verdict                   SIGNOFF PASS, 28 checks          SIGNOFF PASS, 27 checks
Partition setup / hold              +348.9 / +11.3 ps                +257.9 / +11.3 ps
Partition power, IR VDD / VSS       7.54 mW, 0.96 / 0.86 mV          8.26 mW, 1.05 / 0.94 mV
Partition mutants                   29 of 30, 17 of 20               29 of 30, 17 of 20
Top verdict                         SIGNOFF OPEN, 28 checks pass,    SIGNOFF OPEN, 28 checks pass,
                                    open on the die-area goal        open on the die-area goal
Top setup / hold                    +187.5 / +9.9 ps                 +96.5 / +9.9 ps
Top throughput, write / read        320 / 320 Gb/s                   352 / 352 Gb/s
Top power, IR VDD / VSS             154.6 mW, 3.28 / 3.30 mV         163.3 mW, 3.60 / 3.62 mV
Top coverage, lines / branches      100% / 99.6%                     100% / 99.6%
Top mutants                         27 of 30, 19 of 20               27 of 30, 19 of 20
Cells, partition / top              15,235 / 10,913                  same netlists
Die area, partition / top           6,133.4 / 43,833 um2             same layouts
=================================== ================================ ================================

Against release 1.3 the top's setup grew by 23.8 ps at both grades and
its hold by 8.1 ps. The top's one uncovered branch is, as in release 1.3,
the ring reset's hold of the sent clear bits while a clear request is up,
which the bench never reaches. The directed test
``ring_reset_clear_switch`` holds a clear request through a ring reset.
The sign-off configurations' crossing lists name the new registers
(``freq_view``, ``clear_ready``, ``phy_armed``, ``reload_request``).

5 Own checks
============

``make signoff``'s checks sequence ran on the final netlists with the
script's commands and environment: 18 steps passed and 2 failed, the two
listed misses. Its results are given in the following table.

=============================== ================================== ==================================
Step                            DDR5-8000                          DDR5-8800
=============================== ================================== ==================================
Hand-off views and read-back    pass                               pass
Floorplan, partition            pass                               same layout
Floorplan, top                  fail: utilization placed 43.2%,    same layout
                                leg aspect 3.98 (listed)
Reset X-check, netlists         pass                               same netlists
Frequency switch, zero delay    pass                               same netlists
Scan shift, 36 chains           pass                               same netlists
Flat timing, ``scan`` and       pass: setup +260.5 ps SS, hold     pass: setup +169.5 ps, hold
capture                         +7.7 ps FF; skew over every tree   +7.7 ps; same trees
                                73.6 / 79.2 ps SS, 40.2 ps FF;
                                boundary skew 54.6 / 36.5 ps
Flat timing, ``high`` and       pass: setup +187.5 ps SS, hold     pass: setup +96.5 ps, hold
``low``                         +10.4 ps FF                        +10.4 ps
Flat timing, mode files         fail: capture hold -6.6 ps FF,     not run at the grade
                                TNS -895.3 ps (listed); scan
                                passes at +7.7 ps
Gating table                    160 of 160, least 37.6 ps          160 of 160, least 37.6 ps
Timed switch, SS delays         16.625 / 14.375 ns, no loss; no    16.266 / 13.591 ns, no loss; no
                                timing-check violation outside     timing-check violation outside
                                the reset windows and 4 at         the reset windows and 4 at
                                synchronizers                      synchronizers
Hold cells, top                 11,057                             same netlist
IR, every SRAM clocked          VDD 4.47 mV, VSS 4.11 mV           VDD 4.75 mV, VSS 4.50 mV
                                (0.71% / 0.65% of 0.63 V),         (0.75% / 0.71% of 0.63 V),
                                214.3 mW                           229.3 mW
=============================== ================================== ==================================

Release 1.3's six timing-check violations at
``u_ring_decoder.segment_wdata[13]`` in the timed switch are gone; they
were not traced, so the cause of their going is not known either.

6 What ran
==========

The steps ran on this machine in the following order. Together they are
``make signoff``'s steps, with ``--record`` added to each sign-off; the
script was not run as one command.

1. ``make gds abstract timing-final image DESIGN=dfi_subchannel`` and
   ``make gds abstract timing-start timing-final image
   DESIGN=dfi_subchannel_eco``, then ``make gds-top`` (about 9, 1 and 5
   minutes). The first attempt stopped at the top's floorplan on the
   partition's width (section 3); the partition was built again with its
   outline held.
2. The partition's sign-off at DDR5-8000, then at DDR5-8800, then the
   top's at DDR5-8000 and at DDR5-8800, one at a time (about 1,020, 1,173,
   2,005 and 1,855 s).
3. Beside them, ``make signoff``'s checks sequence, with the script's
   commands and environment (section 5).
4. CI on a clean clone of commit ``23a2e5d``, with an empty HOME and a
   bare PATH: 18 passed, 0 failed, 990 s.
5. ``make gds-top timing-final-top image-top abstract-top`` again after a
   comment in the gearbox flow settings changed (commit ``dfaed68``): the
   top was rebuilt from its synthesis on, and its DEF and netlists came
   out byte for byte as before (the GDS differs only in its structures'
   dates).
6. The partition's sign-off at DDR5-8000 again, without ``--record``, at
   commit ``dbeb732``: SIGNOFF PASS, 29 checks, its record check matching
   18 of 18 figures (``runs/signoff/dfi_subchannel_eco_run42_record.txt``).
7. The top's sign-off at DDR5-8000 again, without ``--record``, at commit
   ``4e83258``: SIGNOFF OPEN on the die-area goal alone, 29 checks pass,
   its record check matching 18 of 18 figures
   (``runs/signoff/dfi_gearbox_run42_record.txt``).
8. CI on a clean clone of commit ``570d438``, with an empty HOME and a
   bare PATH: 18 passed, 0 failed, 841 s.
