=================================================================
Run 40: the DDR5-8800 grade signed off with the bench at 909 ps
=================================================================

Run 40 mends the bench's clock generation, so that every clock runs
exactly the period that the bench is given, and signs off the DDR5-8800
grade (909 ps) on release 1.1's routed layouts (commit ``193cc4b``: the
ECO partition of run 37 and the top of run 38 on it). No layout, RTL,
constraint or limit changed. The bench change is commit ``8f9d85f``; the
908 ps stand-ins of run 39 were removed in commit ``0e99361``.

The main figures of the grade, at 909 ps in this run against the 908 ps
stand-ins of run 39, are listed in the following table; the sections below
give their sources.

================================================ ===================== =====================
Figure                                           DDR5-8800, run 39     DDR5-8800, run 40
================================================ ===================== =====================
Bench period (HIGH clocks as run)                908 ps                909 ps
Sign-off, partition                              SIGNOFF OPEN          SIGNOFF PASS, 27 checks
Sign-off, top                                    SIGNOFF OPEN          SIGNOFF OPEN, die area alone
Sign-off setup at SS, partition / top (ps)       +236.1 / +84.4        +236.1 / +84.4
Sign-off hold, partition / top (ps)              +10.8 / +11.6         +10.8 / +11.6
Throughput, write and read (Gb/s)                352.4 / 352.4         352.0 / 352.0
Timed switch HIGH-LOW / LOW-HIGH (ns)            15.893 / 13.453       16.267 / 13.590
IR drop, top, VDD / VSS, of 0.70 V               1.182% / 1.112%       1.181% / 1.111%
IR drop, partition, VDD / VSS, of 0.70 V         0.119% / 0.137%       0.119% / 0.137%
Power, top / partition, workload at TT (mW)      229.4 / 8.38          229.2 / 8.37
Coverage, top, lines / branches                  100% / 99.6%          100% / 99.6%
Mutants, top, all / control                      30 of 30 / 20 of 20   30 of 30 / 20 of 20
================================================ ===================== =====================

Run 39's figures in the first column come from the ``*_8800_bench``
configurations, which this run removed.

1 The bench's clock generation
==============================

The bench toggled each clock every ``period / 2`` whole ps. Given 909 ps,
its HIGH clocks therefore ran at 908 ps while its scoreboard and checkers
counted 909, and every HIGH run drifted out of its checks (run 39,
section 5). Each clock now has a low half of ``period / 2`` ps and a high
half of the rest: 454 and 455 ps at 909 ps, 500 and 500 ps at 1,000 ps.
The first rising edge stays at ``period / 2``, each later one follows a
whole period after it, and the PHY clocks keep their phase offsets, their
swallowed edges and their added short pulse on the same grid. No check,
tolerance, timeout, case or stimulus changed.

The whole change of ``tb/dfi_gearbox_tb.sv`` against release 1.2
(``git diff 3b1a945 8f9d85f -- tb/dfi_gearbox_tb.sv``) is given below.
Its five hunks do the following:

1. Adds the two half-period functions, ``low_half_ps`` (``period / 2``)
   and ``high_half_ps`` (the rest), and runs ``dfi_clk_h`` and
   ``dfi_clk_l`` with the half that follows their present level.
2. Runs each ``phy_clk_h`` with the same halves, and keeps a swallowed
   rising edge low for the high half that it replaces.
3. Ends the added short pulse at the end of the low half, where the
   regular rising edge falls, in place of ``period / 2``.
4. Runs each ``phy_clk_l`` with the same halves, and adds the clock check
   (section 2).
5. Ends the clock check in ``finish_run``, ahead of the run's verdict, so
   that a clock fault or a clock with no measured period fails the run.

::

    diff --git a/tb/dfi_gearbox_tb.sv b/tb/dfi_gearbox_tb.sv
    index 837345d..65374dc 100644
    --- a/tb/dfi_gearbox_tb.sv
    +++ b/tb/dfi_gearbox_tb.sv
    @@ -461,10 +461,24 @@ module dfi_gearbox_tb;
       // ==========================================================================
       // Clock generation
       // ==========================================================================
    +  // Each clock runs exactly the period it is given. An odd period is split
    +  // into a low half of period / 2 ps and a high half of the rest (909 ps:
    +  // 454 ps low, 455 ps high), so that the rising edges stay on the grid that
    +  // the checkers count. At an even period both halves are period / 2.
    +  function automatic int low_half_ps(int period);
    +    return period / 2;
    +  endfunction
    +
    +  function automatic int high_half_ps(int period);
    +    return period - period / 2;
    +  endfunction
    +
       task automatic run_clocks();
         fork
    -      forever #(period_h_ps / 2) dfi_clk_h = ~dfi_clk_h;
    -      forever #(period_l_ps / 2) dfi_clk_l = ~dfi_clk_l;
    +      forever #(dfi_clk_h ? high_half_ps(period_h_ps) : low_half_ps(period_h_ps))
    +        dfi_clk_h = ~dfi_clk_h;
    +      forever #(dfi_clk_l ? high_half_ps(period_l_ps) : low_half_ps(period_l_ps))
    +        dfi_clk_l = ~dfi_clk_l;
           forever #(ring_half_ps) ring_clk = ~ring_clk;
           forever #(scan_half_ps) scan_clk = ~scan_clk;
         join_none
    @@ -474,10 +488,10 @@ module dfi_gearbox_tb;
             begin
               #(phase_ps[cc]);
               forever begin
    -            #(period_h_ps / 2);
    +            #(phy_clk_h[cc] ? high_half_ps(period_h_ps) : low_half_ps(period_h_ps));
                 if (!phy_clk_h[cc] && swallow_h[cc] > 0) begin
                   swallow_h[cc]--;
    -              #(period_h_ps / 2);
    +              #(high_half_ps(period_h_ps));
                 end else if (phy_clk_h[cc] && extra_h[cc] > 0) begin
                   // The added edge is a short pulse inside the low half, which
                   // leaves the regular edges in place.
    @@ -487,7 +501,7 @@ module dfi_gearbox_tb;
                   phy_clk_h[cc] = 1'b1;
                   #(period_h_ps / 8);
                   phy_clk_h[cc] = 1'b0;
    -              #(period_h_ps / 2 - period_h_ps / 4 - period_h_ps / 8);
    +              #(low_half_ps(period_h_ps) - period_h_ps / 4 - period_h_ps / 8);
                   phy_clk_h[cc] = 1'b1;
                 end else begin
                   phy_clk_h[cc] = ~phy_clk_h[cc];
    @@ -496,12 +510,93 @@ module dfi_gearbox_tb;
             end
             begin
               #(phase_ps[cc]);
    -          forever #(period_l_ps / 2) phy_clk_l[cc] = ~phy_clk_l[cc];
    +          forever #(phy_clk_l[cc] ? high_half_ps(period_l_ps) : low_half_ps(period_l_ps))
    +            phy_clk_l[cc] = ~phy_clk_l[cc];
             end
           join_none
         end
       endtask
     
    +  // ==========================================================================
    +  // Clock check
    +  // ==========================================================================
    +  // Every generated clock is measured between its regular rising edges, and
    +  // a run fails if one period differs from the period the clock was given.
    +  // A pulse narrower than a quarter period is the added short pulse and is
    +  // not measured. On the PHY HIGH clocks a gap of whole periods is a run of
    +  // swallowed edges and counts as that many periods; on every other clock
    +  // each period must equal the given one.
    +  localparam int CLOCKS = 11;
    +  string  clock_name    [CLOCKS] = '{"dfi_clk_h", "dfi_clk_l", "phy_clk_h0", "phy_clk_h1",
    +                                     "phy_clk_h2", "phy_clk_h3", "phy_clk_l0", "phy_clk_l1",
    +                                     "phy_clk_l2", "phy_clk_l3", "ring_clk"};
    +  longint clock_rise_ps [CLOCKS];
    +  longint clock_last_ps [CLOCKS] = '{default: -1};
    +  longint clock_periods [CLOCKS] = '{default: 0};
    +  int     clock_faults  [CLOCKS] = '{default: 0};
    +
    +  function automatic int clock_period_ps(int i);
    +    if (i == 0 || (i >= 2 && i <= 5)) return period_h_ps;
    +    if (i == 10) return 2 * ring_half_ps;
    +    return period_l_ps;
    +  endfunction
    +
    +  function automatic void clock_fell(int i);
    +    longint rise;
    +    longint gap;
    +    int     period;
    +    period = clock_period_ps(i);
    +    rise   = clock_rise_ps[i];
    +    if ($time - rise < period / 4) begin
    +      return;
    +    end
    +    if (clock_last_ps[i] >= 0) begin
    +      gap = rise - clock_last_ps[i];
    +      if (gap == period || (i >= 2 && i <= 5 && gap > 0 && gap % period == 0)) begin
    +        clock_periods[i] += gap / period;
    +      end else begin
    +        clock_faults[i]++;
    +        if (clock_faults[i] == 1) begin
    +          report_error($sformatf("clock check: %s rose %0d ps after its last regular edge at %0d ps, given %0d ps",
    +                                 clock_name[i], gap, rise, period));
    +        end
    +      end
    +    end
    +    clock_last_ps[i] = rise;
    +  endfunction
    +
    +  always @(posedge dfi_clk_h) clock_rise_ps[0] = $time;
    +  always @(negedge dfi_clk_h) clock_fell(0);
    +  always @(posedge dfi_clk_l) clock_rise_ps[1] = $time;
    +  always @(negedge dfi_clk_l) clock_fell(1);
    +  always @(posedge ring_clk)  clock_rise_ps[10] = $time;
    +  always @(negedge ring_clk)  clock_fell(10);
    +  for (genvar c = 0; c < 4; c++) begin : g_clock_check
    +    always @(posedge phy_clk_h[c]) clock_rise_ps[2 + c] = $time;
    +    always @(negedge phy_clk_h[c]) clock_fell(2 + c);
    +    always @(posedge phy_clk_l[c]) clock_rise_ps[6 + c] = $time;
    +    always @(negedge phy_clk_l[c]) clock_fell(6 + c);
    +  end
    +
    +  // Ends the check: a clock with a fault or with no period measured fails
    +  // the run.
    +  task automatic finish_clock_check();
    +    string line;
    +    int    faults;
    +    line   = "";
    +    faults = 0;
    +    for (int i = 0; i < CLOCKS; i++) begin
    +      line = {line, $sformatf(" %s %0d/%0d", clock_name[i], clock_periods[i], clock_faults[i])};
    +      faults += clock_faults[i];
    +      if (clock_periods[i] == 0) begin
    +        report_error($sformatf("clock check: no period of %s was measured", clock_name[i]));
    +        faults++;
    +      end
    +    end
    +    $display("CLOCKS %s: periods given %0d/%0d/%0d ps (HIGH/LOW/ring); measured/faulty periods:%s",
    +             (faults == 0) ? "PASS" : "FAIL", period_h_ps, period_l_ps, 2 * ring_half_ps, line);
    +  endtask
    +
       // ==========================================================================
       // Clocks at the design's ports
       // ==========================================================================
    @@ -2411,6 +2506,7 @@ module dfi_gearbox_tb;
         end
         `GET_SUB(0, u_controller.cycle, cycles)
         $display("FIGURE cycles %0d", cycles);
    +    finish_clock_check();
         if (error_count == 0) begin
           $display("BENCH PASS");
         end else begin

2 The bench's clock check
=========================

In every run the bench measures ``dfi_clk_h``, ``dfi_clk_l``, each
``phy_clk_h`` and ``phy_clk_l`` and ``ring_clk`` from one regular rising
edge to the next, and reports an error on the first period of a clock
that differs from the period it was given by any ps. A pulse narrower than
a quarter period is the added short pulse and is not measured. On the PHY
HIGH clocks a gap of a whole number of periods is a run of swallowed
edges and counts as that many periods; on every other clock each period
must equal the given one. The check cannot tell a gap of two whole
periods without a swallow request from one with it: a clock that lost an
edge of its own accord on a PHY HIGH clock would pass it. At the end of
the run it prints one line, and a clock with no measured period fails
the run as well.

The check was seen to fail once on a scratch copy of the bench, built
outside the repository, that kept the check but had release 1.2's
``period / 2`` generator. Given 909 ps (``+test=workload +period_ns=0.909``),
its first error and its last lines were::

    ERROR 1816 ps: clock check: dfi_clk_h rose 908 ps after its last regular edge at 1362 ps, given 909 ps
    CLOCKS FAIL: periods given 909/1250/5000 ps (HIGH/LOW/ring); measured/faulty periods: dfi_clk_h 0/1630 dfi_clk_l 1184/0 phy_clk_h0 0/1630 phy_clk_h1 0/1630 phy_clk_h2 0/1630 phy_clk_h3 0/1629 phy_clk_l0 1184/0 phy_clk_l1 1184/0 phy_clk_l2 1183/0 phy_clk_l3 1183/0 ring_clk 295/0
    BENCH FAIL: 2170 errors

The committed bench, given the same 909 ps in the partition's sign-off
bench (``test=workload``), printed::

    CLOCKS PASS: periods given 909/1250/5000 ps (HIGH/LOW/ring); measured/faulty periods: dfi_clk_h 1630/0 dfi_clk_l 1185/0 phy_clk_h0 1630/0 phy_clk_h1 1630/0 phy_clk_h2 1630/0 phy_clk_h3 1629/0 phy_clk_l0 1185/0 phy_clk_l1 1185/0 phy_clk_l2 1185/0 phy_clk_l3 1184/0 ring_clk 295/0
    BENCH PASS

Every run of the bench, gate simulation and the timed switch in this run
printed ``CLOCKS PASS``.

3 Sign-off at the grade
=======================

Both levels' grade configurations (``signoff/dfi_subchannel_8800.toml``,
``signoff/dfi_gearbox_8800.toml``) ran in full with ``--record``, the
partition first, at commit ``0e99361`` and six threads, with
``DFI_GRADE=8800``. The recorded figures are in ``runs/signoff.csv``
(commit ``d420dbc``); excerpts of both reports are in
``runs/signoff/dfi_subchannel_8800_run40.txt`` and
``runs/signoff/dfi_gearbox_8800_run40.txt``.

======================================== ============================== ==============================
Figure                                   Partition                      Top
======================================== ============================== ==============================
Verdict                                  SIGNOFF PASS, 27 checks pass   SIGNOFF OPEN, 28 checks pass;
                                                                        goals open on die area alone
Run time                                 1,264 s                        2,068 s
Setup at SS / hold                       +236.1 / +10.8 ps              +84.4 / +11.6 ps
Bench runs / gate simulation             15 of 15 / 20 of 20 items      26 of 26 / 24 of 24 items
Throughput, write / read                 352 / 352 Gb/s                 352 / 352 Gb/s, goals met
Coverage, lines / branches               100% / 98.99%                  100% / 99.63%
Mutants, all / control                   29 of 30 / 20 of 20            30 of 30 / 20 of 20
Power, workload at TT                    8.365 mW                       229.2 mW
IR drop, VDD / VSS, of 0.70 V            0.119% / 0.137%                1.181% / 1.111%
Levels                                   no hardened block              partition's report says PASS
======================================== ============================== ==============================

The throughput is that of every subchannel: 720 write words and 720 read
words of 320 bits in 654,480 ps, 720 cycles of 909 ps, which is
352.04 Gb/s; the sign-off rounds it to 352. The partition's 29 of 30
mutants are those of its own draw, as at DDR5-8000. The top's level
check reads ``build/signoff/dfi_subchannel-8800/report.json``, which its
configuration now names, and counts each partition with that run's
8.365 mW.

Every run of the bench, gate simulation, coverage and the power workload
at both levels printed ``CLOCKS PASS`` (10 bench and 80 gate-simulation
logs at the partition, 12 and 96 at the top); none printed
``CLOCKS FAIL``.

4 The timed switch and IR at the grade
======================================

The HIGH-LOW-HIGH switch on the routed netlists with SS delays
(``scripts/sim_timed_switch.sh`` with ``DFI_GRADE=8800``, 171 s) now runs
at 909 ps:

===== ============ ============ ============= ======
Sub   HIGH-LOW     LOW-HIGH     Beats         Status
===== ============ ============ ============= ======
0     16.267 ns    13.590 ns    5000 / 5000   PASS
1     16.267 ns    13.590 ns    5000 / 5000   PASS
2     16.267 ns    13.590 ns    2600 / 2600   PASS
3     16.267 ns    13.590 ns    5000 / 5000   PASS
===== ============ ============ ============= ======

Run 39 gave 15.893 and 13.453 ns with the bench's clocks at 908 ps. Both
switches stay within the specification's 20 ns, with no beat or credit
lost.

The sign-off analyses the drop at 0.70 V and gives it as a share of
0.70 V; the specification sets the budget against 0.63 V. The drops at
909 ps on both bases:

============================== ============ ============ ============ ============
Drop                           mV           of 0.70 V    of 0.63 V    Share (0.63 V)
============================== ============ ============ ============ ============
Top, VDD                       8.27         1.18%        1.31%        1.2%
Top, VSS                       7.78         1.11%        1.23%        1.2%
Partition, VDD                 0.83         0.12%        0.13%        0.8%
Partition, VSS                 0.96         0.14%        0.15%        0.8%
Both levels, VDD               9.10         1.30%        1.44%        2%
Both levels, VSS               8.74         1.25%        1.39%        2%
Both levels, worst rail each   9.23         1.32%        1.46%        2%
============================== ============ ============ ============ ============

The sign-off passes the top's VDD drop against 1.2% of 0.70 V with
0.13 mV in hand. Against 0.63 V it is 1.31%, 0.71 mV over the top's
7.56 mV share, while both levels together stay within 2% on each rail.
The top's share at 0.63 V is listed as a risk for the next layout of the
top, not as a pass. The worst drops lie at ``u_write_fifo2.u_sram1`` (VDD)
and ``u_write_fifo3.u_sram3`` (VSS), as at 908 ps.

5 DDR5-8000 repeats
===================

At DDR5-8000 every period is even, so the new generator gives the same
edges as release 1.2's. This was checked in three ways:

- The top's bench on the RTL (``signoff run signoff/dfi_gearbox.toml
  --only design,bench``, its own output folder): the log of each of the
  12 runs equals that of the same run with release 1.2's bench line for
  line, but for the new ``CLOCKS PASS`` line and the simulator's closing
  lines (the ``$finish`` line number and the run time); 320 and 320 Gb/s,
  1,619 cycles.
- Both levels' DDR5-8000 sign-off (``signoff/dfi_subchannel_eco.toml``,
  then ``signoff/dfi_gearbox_eco.toml``) ran in full without
  ``--record`` at commit ``d420dbc``. The partition gave SIGNOFF PASS
  (29 checks, 1,236 s) and the top SIGNOFF OPEN on the die-area goal alone
  (30 checks pass, 1,932 s), and the record check passed 18 of 18 items at
  each level, so the bench, throughput, power, slack, area and cell
  figures repeat within the command's tolerances.
- Against the same levels' sign-off in release 1.2's clean clone, the
  item texts of bench, gate simulation (every start), coverage, mutants,
  power and IR are the same at both levels, but for the folder that they
  name. Every mutant of both draws has the same change and verdict; only
  the name of the run that caught some of them first differs, as the
  runs finish in parallel. Every figure of both reports is the same, but
  for the RTL simulation's run time.

Excerpts: ``runs/signoff/dfi_subchannel_eco_run40.txt`` and
``runs/signoff/dfi_gearbox_eco_run40.txt``.

6 Stand-ins removed
===================

With the bench at 909 ps the stand-ins of run 39 went (commit
``0e99361``): the ``*_8800_bench`` sign-off configurations, their design
descriptions and ``scripts/grade.py``'s bench period, the two stand-in
steps of ``make signoff``, and the eight pending rows that the bench's
clock rounding caused (the grade's bench, gate simulation, coverage,
mutants, power, IR, the top's throughput goals and its levels check). The
top's grade configuration names the partition's grade sign-off as the
report whose verdict and power it counts. The top's die-area row lost the
``*`` that covered the stand-in's name. CI runs the bench at 909 ps
(``function_8800``): a clean clone of ``d420dbc`` passed ``.ci/run`` with an
empty HOME and a bare PATH, 16 of 16 steps.

7 Clean clone
=============

A clean clone of release 1.2.1 (commit ``b6f72c9``), with its own build
folder, was built and checked on a new machine of the same kind as run
39's. That machine ran each step about 1.9 times slower than run 39's
(``partition_signoff`` 2,334 s against 1,202 s), so one ``make signoff``
(about 20,000 s there) would not have ended inside the session.
``make signoff`` therefore ran in the clone through its sixth step,
``top_signoff``; its shell was held before the seventh step and ended
when that step's sign-off had finished, so the step's own line was not
printed, and its time is taken from its log (14:13:21 to 15:19:43). The
remaining steps ran in the same build folder with the lines of
``scripts/signoff_all.sh`` and the environment that ``make signoff``
gave it, in two sequences side by side: the own checks of both grades,
from ``views`` on, started while ``top_signoff`` ran; the two grade
sign-offs, one after the other, started when ``top_signoff`` ended. No
two sign-offs ran at once. A single uninterrupted ``make signoff`` of
release 1.2.1 was not run; run 39's clone of release 1.2 was one.

The steps and their times (seconds on this machine, with the two
sequences sharing it from ``views`` on)::

    PASS  partition_layout          303 s
    PASS  top_layout               1290 s
    PASS  partition_eco             314 s
    PASS  top_eco                   246 s
    PASS  partition_signoff        2334 s
    PASS  top_signoff              3982 s   (time from its log)
    PASS  views                    1361 s
    PASS  partition_floorplan         4 s
    FAIL  top_floorplan               7 s
    PASS  reset_xcheck                4 s
    PASS  netlist_switch            398 s
    PASS  scan_shift                 20 s
    PASS  flat_timing_test          958 s
    PASS  flat_timing_mission       865 s
    FAIL  flat_timing_mode_files   1163 s
    PASS  gating_table                0 s
    PASS  timed_switch              488 s
    PASS  partition_signoff_8800   3049 s
    PASS  top_signoff_8800        4185 s
    PASS  views_8800               1524 s
    PASS  flat_timing_test_8800     800 s
    PASS  flat_timing_mission_8800  806 s
    PASS  gating_table_8800           0 s
    PASS  timed_switch_8800         436 s

A step of a sign-off passes when the command ends without a fault; its
verdict is in its log. The verdicts:

======================== ========================================= ==================================
Configuration            Verdict in the clone                      Against the README
======================== ========================================= ==================================
``dfi_subchannel_eco``   SIGNOFF PASS, 28 checks, record 18 of 18  as run 37
``dfi_gearbox_eco``      SIGNOFF OPEN on goals (die area) alone,   as run 38
                         29 checks, record 18 of 18
``dfi_subchannel_8800``  SIGNOFF PASS, 27 checks, record 18 of 18  as section 3
``dfi_gearbox_8800``     SIGNOFF OPEN on goals (die area) alone,   as section 3
                         28 checks, levels reading the
                         partition's PASS, record 18 of 18
======================== ========================================= ==================================

Every figure in the README's table was compared with the clone's logs.
The sign-off figures of both levels at both grades are the same: setup
+327.1 and +175.4 ps, hold +10.8 and +11.6 ps at DDR5-8000; +236.1 and
+84.4 ps, +10.8 and +11.6 ps at DDR5-8800; 320 / 320 Gb/s and 352 / 352
Gb/s; power 7.64 and 214.2 mW, and 8.37 and 229.2 mW at DDR5-8800; the
top's IR drop at DDR5-8800 1.181% (VDD, 8.27 mV) and 1.111% (VSS) of
0.70 V, the partition's 0.119% and 0.137%.
Flat timing with the hand-off constraints gives +176.1 ps setup at SS in
``high`` and +11.6 ps hold at FF at DDR5-8000, and +85.1 and +11.6 ps at
DDR5-8800; the boundary skew 75.3 ps at SS and 34.5 ps at FF; the gating
table 160 of 160 at both grades, least 40.2 ps. The two failed steps are
the listed misses: the top's floorplan check (utilization 42.6% placed
against 51 to 60%, and the leg's aspect 3.98 against 4.5 to 5.5) and flat timing with the mode
files in ``scan`` (hold -2.1 ps at FF, TNS -18.1 ps). The hand-off views
were read back at both grades (``views``, ``views_8800``). Excerpts of the
four sign-off logs are in ``runs/signoff/*_clone_run40.txt``.

The timed switch at DDR5-8800 gave 16.267 / 13.590 ns, as in section 4.
At DDR5-8000 it gave 16.625 / 14.375 ns on every subchannel, where the
README gave 16.375 / 14.375 ns from run 38, taken with release 1.2's
bench. Both runs use seed 1 of the simulator's random start state, on
the same netlists and clock edges. Two scratch runs on the clone's
netlists and parasitics, outside the repository, gave:

======================================== ====== ==========================
Bench                                    Seed   HIGH-LOW / LOW-HIGH
======================================== ====== ==========================
Release 1.2's ``tb/dfi_gearbox_tb.sv``   1      16.375 / 14.375 ns
Release 1.2.1's                          1      16.625 / 14.375 ns (clone)
Release 1.2.1's                          2      16.125 / 14.625 ns
======================================== ====== ==========================

The switch time therefore moves by 250 ps with the start state that the
seed draws for the flops without a reset, and the bench's added variables
are the likely reason why the same seed draws another start state; this
was not traced further. Every switch stays within the specification's
20 ns with no beat or credit lost. The clone's run at seed 1 reported 8
timing-check violations later than 10 ns after the resets, all at the
first stages of synchronizers (4 in ``u_subchannel3`` and 4 in the top),
where release 1.2's bench at seed 1 reported 4. The README now gives the
DDR5-8000 switch time of release 1.2.1 at both seeds.
