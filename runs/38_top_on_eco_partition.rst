===========================================================
Run 38: the top on the ECO partition, flat timing, markers
===========================================================

Run 38 takes the ECO partition of run 37 into release 1.0's routed top,
times both levels flat on the ECO netlists, runs the project's own checks
on them, and looks at the 15 markers that the top's router leaves at the
notch ports.

1 The top's ECO
===============

``make gds-top timing-final-top image-top abstract-top
TOP_LEVEL=dfi_gearbox_eco`` reads release 1.0's routed top, loads the ECO
partition's timing views at SS and FF, locks every start cell and repairs
hold where less than 5 ps is left (``flow/scripts/top_eco.tcl``). The
partition's pins and outline are those of release 1.0; its LEF differs from
the released one only in the Vt implant shapes among its obstructions. The
top's timing with the new views is that of release 1.0, so the repair adds
no cell, and the stage goes on with the released fill, the GDS merge with
the ECO partition's GDS, timing and abstract::

    eco added  total 0 cells
    eco scene high_ff    setup    316.4 ps  hold     13.2 ps
    eco scene scan_ff    setup    647.0 ps  hold     13.2 ps
    eco scene capture_ff setup    647.0 ps  hold     13.2 ps

Release 1.0's top was rebuilt once in this run, because the top's rules
file, which every stage's inputs include, took the ECO's stage. Its netlist
came out byte for byte as before and its timing reports unchanged.

2 Flat timing
=============

``scripts/flat_timing.sh`` times the ECO netlists of both levels flat,
with the partition's extracted parasitics read four times, each mode and
corner in a session of its own. It now reads the top's hand-off
constraints (``FLAT_SDC_DIR``), whose port budgets count from the
reference registers that the top's own timing chose
(``u_port_regs1.pin_rddata[29]`` in ``scan``). Resolved on the flat
netlist, the mode files count them from the register nearest the mean over
the partitions' flops as well, 53 ps before the top's DFI port registers at
FF, and then read the scan-mode DFI inputs into ``u_port_regs1`` 2.1 ps
short of hold (TNS -18.1 ps), on release 1.0 and on the ECO alike; the top
alone reads +13.2 ps there. Release 1.0's -15.9 ps in run 35 hid these
paths. ``make signoff`` still runs ``scan`` and capture with the mode
files, as a listed miss (``flat_timing_scan_mode_files`` in
``signoff/pending``). Worst slack in ps, release 1.0 (run 35, mode files)
against the ECO (hand-off constraints):

======== ====== ================== ==================
Mode     Corner Setup, 1.0 / ECO   Hold, 1.0 / ECO
======== ====== ================== ==================
high     SS     176.1 / 176.1      41.1 / 41.4
high     FF     315.6 / 315.6      11.6 / 11.6
low      SS     235.1 / 235.1      41.1 / 41.4
low      FF     431.8 / 431.8      11.6 / 11.6
scan     SS     235.1 / 235.1      22.3 / 46.6
scan     FF     649.2 / 649.2      -15.9 / 11.6
capture  SS     235.1 / 235.1      8.7 / 41.4
capture  FF     649.2 / 649.2      -15.9 / 11.6
======== ====== ================== ==================

3 Own checks on the ECO netlists
================================

The same sessions run the clock budget, the clock segments and, in
``scan`` and capture, the boundary skew, which reads the figures of run 37
again since the top's trees are unchanged. The other checks, with
``SIMCHK_DIR=build/simchk_eco``:

============================================== ==============================
Check                                          Result
============================================== ==============================
Four-state reset check (``xcheck_reset.sh``)   pass (1 of 1)
Frequency switch on the netlists               pass (2 of 2)
Scan shift through every chain                 36 of 36 chains
Gating table, five muxes                       160 of 160, least hold 40.2 ps
Timed HIGH-LOW-HIGH switch, SS delays          16.375 / 14.375 ns, no loss
Hand-off views and their read-back             20 of 20 read-back checks
============================================== ==============================

4 Router markers at the notch
=============================

The top's detailed routing ends with 15 markers, as in runs 29 and 35:
15 shorts on M5, each between a port and the die's notch, which the
router's report counts as an obstruction and which it says no wire mends.
The 15 ports on the notch's top edge (``scan_clk``, the eight PHY clocks,
the four PHY resets, ``test_mode`` and ``scan_en``) are M5 shapes from
y = 65.070 to 65.262 um, whose lower edge lies on the notch's top edge at
65.070 um. The router takes the notch for an obstruction and each abutting
pin for a short; the sign-off DRC on the GDS passes. ``tools/notch_markers_probe.tcl``
counted the markers on a copy of the routed top with the pins raised off
the edge::

    probe: as_routed 15 Short
    probe: raised_1 15 Metal Spacing
    probe: raised_24 15 Metal Spacing
    probe: raised_72 1 Metal Spacing, 1 Rect Only

A raised pin keeps spacing faults to the notch until it stands about one
M5 spacing off the edge, and the last marker at 72 nm is a wire stub left at
the old place. An explicit M5 obstruction over the notch, with zero
spacing, changed nothing. The markers therefore go only with the pins
moved, which changes the pins that release 1.1 keeps as released and that
the frozen table holds, so they stay listed (``top_route_markers`` in
``signoff/pending``).

5 Sign-off
==========

The first sign-off of ``dfi_gearbox_eco.toml`` with ``--record`` passed
28 checks, among them the hardened level's own check (``levels``), DRC,
slack (setup +175.4 ps, hold +11.6 ps over every mode and corner) and IR,
and stopped on the frozen table::

    ERROR frozen       0 of 1 items passed
          error run: frozen.start is the final layout itself
    FAIL  goals        2 of 7 items passed
          fail die_area_um2: 43833 (at most 38600)

The ECO adds no cell, so its final DEF is release 1.0's byte for byte, and
the sign-off command takes no start that equals the final layout; the ECO's
cell figures were then not measured. The ECO stage now writes its start,
release 1.0's routed top before fill as it reads it, as a DEF
(``build/dfi_gearbox_eco/start.def``, commit ``425cddd``), and the frozen
table reads that. The second run stopped on it again, because the start
still held the nets that scan stitching named as their lockup latches,
which the released finish step renames and the sign-off's netlist reader
refuses (``scan_lockup_0``). The ECO stage renames them as finish does
(commit ``be5bb1a``), and the third run, with ``--record``, gives::

    SIGNOFF FAIL dfi_gearbox-eco (not signed off): 29 passed; failed: goals;
    not applicable: antenna, rebuilt, faults, record

    PASS  frozen       5 of 5 items passed
    FAIL  goals        4 of 5 items passed
          fail die_area_um2: 43833 (at most 38600)
          note: cells_added = 0, with no bound
          note: nets_rerouted = 0, with no bound

Setup is +175.4 ps and hold +11.6 ps over every mode and corner, IR drop
1.11% and 1.04%, and the hardened level's check reads the ECO partition's
SIGNOFF PASS. The die-area goal's pending row, keyed ``dfi_gearbox``, does
not cover the run named ``dfi_gearbox-eco``, so the verdict was FAIL on that
goal alone rather than OPEN. The ECO configuration has a row of its own
since commit ``193cc4b``. Its 16 figures equal those recorded from the
first run at commit ``425cddd``. The verdict lines are in
``runs/signoff/dfi_gearbox_eco_run38.txt``.

6 Clean clone
=============

A clean clone of commit ``193cc4b``, built with ``make signoff`` alone in
its own build folder, took 6,708 s and ended with 15 steps passed and 2
failed, the two listed misses::

    PASS  partition_layout         174 s
    PASS  top_layout               807 s
    PASS  partition_eco            343 s
    PASS  top_eco                  187 s
    PASS  partition_signoff       1130 s
    PASS  top_signoff             1892 s
    PASS  views                    748 s
    PASS  partition_floorplan        3 s
    FAIL  top_floorplan              4 s
    PASS  reset_xcheck               3 s
    PASS  netlist_switch           253 s
    PASS  scan_shift                 6 s
    PASS  flat_timing_test         358 s
    PASS  flat_timing_mission      284 s
    FAIL  flat_timing_mode_files   375 s
    PASS  gating_table               0 s
    PASS  timed_switch             141 s

The partition's sign-off gave SIGNOFF PASS (28 checks) and the top's
SIGNOFF OPEN (29 checks pass, the die-area goal open), each with its
recorded figures matched, and the ECO came out with the same 1,060 cells.
The top floorplan check failed on its utilization (42.6% placed against
51 to 60%) and aspect, and the mode-file flat timing of ``scan`` at FF on
-2.1 ps; every other flat run gave the figures of section 2. The sign-off
command's lock check was not applicable in the clone's folder. The
verdict lines are in ``runs/signoff/dfi_subchannel_eco_clone.txt`` and
``runs/signoff/dfi_gearbox_eco_clone.txt``.

``signoff run --release`` on the top's ECO configuration gives SIGNOFF
FAIL on the die-area goal alone, with 30 checks passing, since a release
allows no open item (``runs/signoff/dfi_gearbox_eco_release.txt``).
