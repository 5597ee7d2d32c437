===================================================
Run 39: the DDR5-8800 grade on release 1.1's layout
===================================================

Run 39 times and signs off release 1.1's routed layouts (commit
``193cc4b``: the ECO partition of run 37 and the top of run 38 on it) at
the DDR5-8800 grade, with ``dfi_clk_h`` and ``phy_clk_h0`` to
``phy_clk_h3`` at 1.1 GHz and a period of 909 ps. LOW, ``ring_clk`` and
``scan_clk`` are unchanged. No layout, netlist or view was changed: the
figures below are those of the same silicon at both grades.

The main figures of both grades are listed in the following table; the
sections below give each by mode and corner, with its source.

================================================ ===================== =====================
Figure                                           DDR5-8000 (37, 38)    DDR5-8800 (39)
================================================ ===================== =====================
Sign-off setup at SS, partition / top (ps)       +327.1 / +175.4       +236.1 / +84.4
Sign-off hold, partition / top (ps)              +10.8 / +11.6         +10.8 / +11.6
Flat setup at SS, high / low, scan, capture (ps) +176.1 / +235.1       +85.1 / +144.1
Flat hold at FF / SS, every setting (ps)         +11.6 / +41.4         +11.6 / +41.4
Gating checks, least slack (ps)                  160 of 160, 40.2      160 of 160, 40.2
Timed switch HIGH-LOW / LOW-HIGH (ns)            16.375 / 14.375       15.893 / 13.453 (a)
Throughput, write and read (Gb/s)                320 / 320             352.4 / 352.4 (a)
IR drop, top, VDD / VSS                          1.111% / 1.045%       1.182% / 1.112% (a)
IR drop, partition, VDD / VSS                    0.108% / 0.124%       0.119% / 0.137% (a)
Power, top / partition, workload at TT (mW)      214.2 / 7.64          229.4 / 8.38 (a)
================================================ ===================== =====================

(a) with the bench's clocks at 908 ps, the period that they run at when
the bench is given the grade's 909 ps (section 5).

1 The grade setting
===================

``constraints/grade.tcl`` holds the grade table (DDR5-8000: 1,000 ps,
DDR5-8800: 909 ps) and reads ``DFI_GRADE`` as a Tcl variable or from the
environment, with DDR5-8000 the default (commit ``0420739``). The
partition's HIGH mode file and the top's clock file take the HIGH period
from it. The setup uncertainty is 3% of the period with the limits' 30 ps
floor, so the 1.1 GHz clocks keep 30 ps, where 3% would be 27.3 ps. The
grade's sign-off configurations (``signoff/dfi_subchannel_8800.toml``,
``signoff/dfi_gearbox_8800.toml``) set ``DFI_GRADE`` in each mode and
read the grade's design descriptions, which ``scripts/grade.py``
generates from the ones in use (``designs/*_8800.json``). The views,
flat timing, the gating table and the timed switch take the grade from the
environment.

At the default grade the constraints are unchanged. The hand-off
constraints that the views step wrote at the default grade with the new
files equal byte for byte those of the clean clone of ``193cc4b``, for all
16 mode and corner files of both levels.

2 Timing at the grade
=====================

The sign-off command's slack at each mode and corner, in ps, setup and
hold (run 37 and 38 at DDR5-8000, run 39 at DDR5-8800):

========== ====== ================ ================ ================ ================
Level      Corner high 8000        high 8800        low 8000 / 8800  scan 8000 / 8800
========== ====== ================ ================ ================ ================
partition  SS     +327.1 / +41.4   +236.1 / +41.4   +550.5 / +41.4   +964.3 / +28.6
partition  TT     +442.0 / +29.1   +351.0 / +29.1   +626.0 / +29.1   +975.4 / +17.8
partition  FF     +480.6 / +19.0   +389.6 / +19.0   +665.7 / +19.0   +980.8 / +10.8
top        SS     +175.4 / +46.6   +84.4 / +46.6    +235.1 / +144.1  +235.1 / +144.1
top        TT     +269.2 / +25.9   +223.7 / +25.9   +385.0 / +385.0  +506.1 / +415.1
top        FF     +315.5 / +11.6   +270.0 / +11.6   +431.7 / +431.7  +649.2 / +558.2
========== ====== ================ ================ ================ ================

The low and scan columns give setup at DDR5-8000 and DDR5-8800; their hold
is the same at both grades (partition +41.4, +29.1 and +19.0 ps in low;
+28.6, +17.8 and +10.8 ps in scan; top +46.6, +25.9 and +11.6 ps in low
and +45.7, +25.9 and +11.6 ps in scan, at SS, TT and FF). Hold does not
depend on the period, and none changed.

Flat timing across the hierarchy (``scripts/flat_timing.sh``, the ECO
netlists of both levels, the partition's parasitics read for each of the
four instances, the top's hand-off constraints of the grade), worst slack
in ps:

======== ====== ================== ==================
Mode     Corner Setup 8000 / 8800  Hold 8000 / 8800
======== ====== ================== ==================
high     SS     176.1 / 85.1       41.4 / 41.4
high     FF     315.6 / 270.1      11.6 / 11.6
low      SS     235.1 / 144.1      41.4 / 41.4
low      FF     431.8 / 431.8      11.6 / 11.6
scan     SS     235.1 / 144.1      46.6 / 46.6
scan     FF     649.2 / 558.2      11.6 / 11.6
capture  SS     235.1 / 144.1      41.4 / 41.4
capture  FF     649.2 / 558.2      11.6 / 11.6
======== ====== ================== ==================

3 The worst paths at the grade
==============================

In ``high`` at SS the worst path runs from the top's DFI reset
synchronizer ``u_rst_dfi.settle[1]`` to the first stage of the
frequency sequencer's status synchronizer,
``u_freq_switch.u_sync_status.stage[0]``, both on ``dfi_clk_h``. It
passes 13 hold buffers that the top's hold repair placed on it for the
scan mode, and its launch clock arrives 59.6 ps after its capture clock
(419.7 against 360.1 ps). It meets the 909 ps period with 85.1 ps flat,
and 84.4 ps in the top's sign-off. The next ones are the partition's
command crossing (``u_subchannel0/u_cmd_crossing.write_gray[1]``,
+90.8 ps) and the DFI port register ``u_port_regs0.address[8]``
(+92.2 ps).

In ``low``, ``scan`` and capture the worst setup path is the bound on a
crossing into that synchronizer: ``u_dfi_clk_mux.u_sync_l.q`` on
``dfi_clk_l`` to ``u_freq_switch.u_sync_status.stage[0]`` on
``dfi_clk_h``, whose ``set_max_delay`` is the shorter of the two periods,
909 ps at the grade. It meets it with 144.1 ps. Both paths lose the 91 ps
of the period and nothing else: the layout is the same.

4 Clocks, gating and the frequency switch
=========================================

The clock budget, clock segments and boundary skew of the flat runs pass
at the grade with the figures of runs 37 and 38: the trees are the same.
Boundary skew is 75.3 ps at SS and 34.5 ps at FF against 85 and 40 ps.

The gating table (``scripts/gating_checks.sh``) passes 160 of 160 checks
at the grade: five muxes, both enables, setup and hold, four settings, SS
and FF. The least slack is 40.2 ps of hold at FF, as at DDR5-8000. The
enables' setup in ``high`` lost the 91 ps, for example 741.5 to 650.5 ps at
``u_dfi_clk_mux.u_icg_h`` at SS.

The timed HIGH-LOW-HIGH switch (``scripts/sim_timed_switch.sh``) runs the
routed netlists of both levels with SS delays. At the grade it gives
15.893 ns from HIGH to LOW and 13.453 ns from LOW to HIGH on every
subchannel, against 20 ns, with every beat and credit returned (5,000
beats on subchannels 0, 1 and 3 and 2,600 on subchannel 2). It is run with
the 908 ps that the bench's clocks run at (section 5). The port clocks are
advanced by 797 to 849 ps there, computed from the grade's 909 ps. At
DDR5-8000 the same run gives 16.375 and 14.375 ns (run 38).

5 The bench at 909 ps
=====================

The locked bench takes the period as ``+period_ns``, which the sign-off
command sets to the first clock's, and toggles each HIGH clock every
``period_h_ps / 2`` whole ps. Given 909 ps, its clocks toggle every 454 ps
and run at 908 ps, while its scoreboard and checkers count 909 ps a cycle.
The expected times then drift by 1 ps a cycle. In ``test=workload`` a read
word reads 15 DFI cycles after its enable and delay, against the 16 or 17
that the checker allows, at 821,336 ps. In ``test=directed`` a PHY edge
lands off the case's grid. Every run but ``test=low_offsets``, which runs
in LOW only, fails in this way: 9 of 10 in the partition's configuration
and 11 of 12 in the top's, with 250 to 82,661 errors a run. The same runs
at ``+period_ns=0.908`` pass. At the default grade, 1,000 ps is even, and
nothing drifts.

The bench is locked and stays as it is. At the grade the sign-off
command's bench and gate simulation therefore fail. Coverage, mutants,
power and IR rest on the workload run, so they cannot run (each is an
ERROR). The top's throughput goals have no figure, and its ``levels``
check reads the partition's OPEN verdict. Each of these stands in
``signoff/pending`` with its figure and cause.

The configurations ``signoff/dfi_subchannel_8800_bench.toml`` and
``signoff/dfi_gearbox_8800_bench.toml`` run those checks again, with the
grade's design description at 908 ps (generated by ``scripts/grade.py
design --bench``) and the grade's constraints. The command is run with
``--only bench,gatesim,coverage,mutants,power,ir,placement,goals``. Its
clocks run at 908 ps, as they do at 909, 0.1% faster than the grade, and
its checker counts the same period. The two configurations stand in for
those checks and are not sign-offs of their own. Results:

========================== ================================ ================================
Check                      Partition, 8000 (37) / 908 ps    Top, 8000 (38) / 908 ps
========================== ================================ ================================
bench                      15 of 15 / 15 of 15 items        26 of 26 / 26 of 26 items
gate simulation            20 of 20 / 20 of 20              24 of 24 / 24 of 24
coverage, lines, branches  100%, 99.0% / 100%, 99.0%        100%, 99.6% / 100%, 99.6%
mutants, all, control      29 of 30, 20 of 20 / the same    30 of 30, 20 of 20 / the same
throughput, write, read    320, 320 / 352.4, 352.4 Gb/s     320, 320 / 352.4, 352.4 Gb/s
power, workload at TT      7.64 / 8.38 mW                   214.2 / 229.4 mW
IR drop, VDD               0.108% / 0.119%                  1.111% / 1.182%
IR drop, VSS               0.124% / 0.137%                  1.045% / 1.112%
========================== ================================ ================================

The partition's 908 ps run gives SIGNOFF PARTIAL with all 8 of its checks
passing (placement and goals are among them, for the die-area figure). The
top's gives SIGNOFF PARTIAL with 7 passing and the goals open on the die
area alone: 352.4 Gb/s write and read against the grade's 352 Gb/s. The
command counts a hardened block with the power of its own sign-off run.
At the grade that run is the open ``dfi_subchannel-8800``, whose workload
fails. Its first try counted the partitions at their Liberty power alone
(195.8 mW, the same drop), so the top's 908 ps configuration now gives
each partition the 8.380 mW of its own 908 ps run (commit ``9f889e0``).
The cycle counts of the runs are those of DDR5-8000. The 352.4 Gb/s is 320
bits a cycle over the bench's 908 ps clock.

6 IR drop and power
===================

The top's static drop, with the workload at 908 ps and each partition at
its 908 ps power, is 1.182% on VDD (8.27 mV) and 1.112% on VSS (7.78 mV)
against the top's 1.2% share. At DDR5-8000 it is 1.111% and 1.045%. The
worst points are at the SRAMs, as before: ``u_write_fifo2.u_sram1`` on
VDD and ``u_write_fifo3.u_sram3`` on VSS. The drop there comes from the
SRAMs' own current, so the partitions' power (33.5 mW for the four) left
it unchanged in the first try. The SRAMs' power rose from 170.3 to
181.2 mW with the clock. The check passes with 0.13 mV in hand, which is
the grade's tightest margin. As for DDR5-8000 (Yambol-DFI Integration
Notes, section 10 Supply, IR Drop and Power), the command gives the drop
as a share of the typical 0.70 V. Taken against the 0.63 V of the
specification's budget, 8.27 mV is 1.31%, 0.7 mV over the top's 7.6 mV
share, where DDR5-8000 was 0.2 mV over. The partition drops 0.137% at
most.

Power in the workload run at TT rises from 214.2 to 229.4 mW for the top
(macros 200.9 to 214.8 mW, with the four partitions at 30.6 and 33.5 mW)
and from 7.64 to 8.38 mW for the partition (+9.7%, the clock's 10.1%
less the leakage).

7 Sign-off
==========

Both grade configurations were run in full with ``--record``, with the
pending rows of section 5 (commit ``7090e8a`` onward). Their verdict
lines are in ``runs/signoff/dfi_subchannel_8800_run39.txt`` and
``runs/signoff/dfi_gearbox_8800_run39.txt``::

    SIGNOFF OPEN dfi_subchannel-8800 (not signed off): 21 passed; open: bench,
    coverage, mutants, gatesim, power, ir

    SIGNOFF OPEN dfi_gearbox-8800 (not signed off): 21 passed; open: bench,
    coverage, mutants, gatesim, power, ir, levels, goals

Every other check passes at the grade: among them lock, design, equiv,
structure, crossings, placement, grid, routing, DRC, LVS, parasitics,
slack (54 items at the partition, 63 at the top), clocks, electrical, sdc
(with the 0.909 ns targets met in ``high``), constrained and exceptions,
and at the top macros. The top's goals are open on the die area
(43,833 um2, as at DDR5-8000) and on the throughput figures that the
failing workload did not give. Its ``levels`` check reads the partition's
OPEN verdict. Both runs wrote their main figures to ``runs/signoff.csv``
(``dfi_subchannel-8800`` and ``dfi_gearbox-8800``): period 0.909 ns and
setup +236.1 ps and +84.4 ps. The 908 ps runs' verdict lines are in
``runs/signoff/dfi_subchannel_8800_bench_run39.txt`` and
``runs/signoff/dfi_gearbox_8800_bench_run39.txt``.

No check failed for a reason that the layout could mend, so no ECO was
made: release 1.1's layout serves both grades, and its views, Liberty and
LEF are handed off unchanged.

A first clean clone of ``9f889e0`` stopped at the top's floorplan. The
synthesis tool reads a mode file only in the folders that it is given
(``tools/README.rst``, section 3 Files), so it could not read
``constraints/grade.tcl`` and went on with part of the constraints, on
warnings alone. The partition then came out at 16,020 cells instead of
15,214, and the top's floorplan check found one of its pins 0.072 um from
a supply stub. ``tools/synth.tcl``
now names that folder, and the synthesis rule stops on such a warning
(commit ``fec0176``). ``scripts/test_synth_constraints.sh`` shows the rule
stopping on a mode file copied away from its common files. The
partition's netlist then equals release 1.1's byte for byte.

8 Clean clone
=============

A clean clone of commit ``7335109``, built with ``make signoff`` alone in
its own build folder, took 11,605 s and ended with 23 steps passed and 3
failed::

    PASS  partition_layout          154 s
    PASS  top_layout                911 s
    PASS  partition_eco             200 s
    PASS  top_eco                   198 s
    PASS  partition_signoff        1202 s
    PASS  top_signoff              1702 s
    PASS  views                     548 s
    PASS  partition_floorplan         1 s
    FAIL  top_floorplan               2 s
    PASS  reset_xcheck                2 s
    PASS  netlist_switch            200 s
    PASS  scan_shift                  6 s
    PASS  flat_timing_test          303 s
    PASS  flat_timing_mission       300 s
    FAIL  flat_timing_mode_files    399 s
    PASS  gating_table                0 s
    PASS  timed_switch              188 s
    PASS  partition_signoff_8800   1014 s
    FAIL  top_signoff_8800         1885 s
    PASS  partition_bench_8800      531 s
    PASS  top_bench_8800            515 s
    PASS  views_8800                621 s
    PASS  flat_timing_test_8800     265 s
    PASS  flat_timing_mission_8800  311 s
    PASS  gating_table_8800           0 s
    PASS  timed_switch_8800         147 s

Release 1.0's netlists, DEFs and partition views came out byte for byte
as those of the clean clone of ``193cc4b``. At DDR5-8000 the ECO partition
gave SIGNOFF PASS (28 checks, 18 recorded figures matched) and the top
SIGNOFF OPEN (29 checks pass, the die-area goal open), as in runs 37 and
38. Flat timing, the gating table and the timed switch repeated the
figures of both grades given above, and the 908 ps runs repeated theirs
(the top's drop 1.1819%, 229.37 mW). Two failures are the listed misses
of run 38: the top's floorplan targets and the mode-file flat timing in
``scan``. The third was the top's sign-off at the grade, which ended FAIL
on its record check alone, because the clone's commit did not yet hold
the grade's recorded figures for the top (they were committed at
``da00ad5``). The clone was brought to commit ``3b1a945``, whose
``make signoff`` inputs differ from ``7335109``'s only in those rows.
The top's grade sign-off, run again in the same build folder, then gave
SIGNOFF OPEN with 21 checks passing and its 15 recorded figures matched,
the open checks being those of section 7. The partition's grade sign-off
gave the same verdict, with its 15 recorded figures matched. The verdict
lines are in ``runs/signoff/dfi_subchannel_8800_clone.txt`` and
``runs/signoff/dfi_gearbox_8800_clone.txt``.

9 What was not checked
======================

- No configuration signs off function, power or IR at exactly 909 ps. The
  908 ps runs stand in for them, as section 5 gives.
- Scan shift, the four-state reset check, the zero-delay netlist switch
  and the views' read-back of the Liberty, LEF and netlist were not run
  again at the grade. The netlists and views are those of run 38, and
  none of these checks depends on the period. The grade's constraints
  were read back in the timer on the routed netlists of both levels
  (``make views-check DFI_GRADE=8800``, 16 checks).
- Flat timing with the top's mode files resolved on the flat netlist was
  not run at the grade. It misses hold in ``scan`` at FF by 2.1 ps at
  DDR5-8000 (run 38), and ``scan`` has no HIGH clock.
- The top's TT corner is in the sign-off; flat timing ran at SS and FF.
