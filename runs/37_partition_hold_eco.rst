=====================================================
Run 37: boundary skew budget and the partition's ECO
=====================================================

Release 1.0 (commit ``d97dfb1``) missed hold at FF in ``scan`` and the
capture setting by 15.9 ps in flat timing, on ``u_subchannel3``'s ring
segment synchronizers (run 35). The partition's own sign-off did not see
these paths, because its scan constraints put one ``scan_clk`` on
``dfi_clk``, ``phy_clk`` and ``ring_clk`` with no skew between the three
ports, while the top delivers them apart. Run 37 measures that skew on
release 1.0's routed top, states it as a budget, and repairs the released
partition against it by a hold ECO, leaving the released flow as it is.

1 Boundary skew on release 1.0
==============================

A hook of the flat timing session (``scripts/boundary_skew.tcl``, commit
``2901a20``; TT added at ``2e39572``) reads the early and late arrival of
``scan_clk`` at the first cell behind every partition clock pin, and the
effective skew of each ordered pin pair: the capture pin's late arrival
less the launch pin's early arrival, less the pessimism of the clock path
the two share. The trees part at the root of the scan trunk
(``scan_trunk_root/Y``), so almost all of each pin's 230 to 310 ps of
insertion carries the 5% derates apart. ``scan`` and the capture setting
give the same figures. The worst pairs, from
``build/flat/r10/scan/CORNER/boundary_skew.rpt``::

    ss  u_subchannel2  ring_clk  -> phy_clk   effective 75.3  nominal 40.0
    tt  u_subchannel2  ring_clk  -> phy_clk   effective 48.9  nominal 22.5
    ff  u_subchannel0  dfi_clk   -> phy_clk   effective 34.5  nominal 12.6
    ff  u_subchannel3  phy_clk   -> ring_clk  effective 32.6  nominal 11.0

The last line is the pair of release 1.0's failing paths: their partition
hold slack of about 17 ps less 32.6 ps gives the flat -15.9 ps. The budget
is the worst pair with at least 5 ps of margin, rounded up to 5 ps: 85 ps
at SS, 55 ps at TT and 40 ps at FF (Yambol-DFI Specification, section 14
Clock Trees, Scan and Clock Gating).

A first measurement ran SS and FF side by side and read identical figures
for both: the two processes shared one library list file, and the FF
session had timed SS cells. The list is now one file a process, and a
session whose libraries are not of its corner fails::

    FAIL flat/scan/ff setup - hold - (library asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz is not of corner ff)

The hook fails where it cannot measure, as in ``high``::

    FAIL boundary_skew/high/ss (not measured: scan_clk is on the pins only in scan and capture)

2 Constraints of the ECO
========================

``constraints/dfi_subchannel/eco`` holds the ECO's modes. ``high`` and
``low`` source the released files. ``scan`` and ``capture`` give each
clock port a clock of its own on the ``scan_clk`` edge (``scan_clk`` on
``dfi_clk``, ``scan_clk_phy``, ``scan_clk_ring``) and ``boundary.sdc`` adds
the corner's budget to the 10 ps hold uncertainty of every path between
them, with 300 ps of setup uncertainty (3% of the tester's period). The
corner comes from the flow, or from the libraries loaded; with several
loaded the largest budget holds. No path between the clocks is cut or
relaxed.

3 The ECO
=========

``make route DESIGN=dfi_subchannel_eco`` reads release 1.0's routed
partition, locks every start cell and repairs hold on extracted wires in
``scan`` and capture at SS, TT and FF, each under its own corner's budget,
5 ps past it (``flow/scripts/eco_hold.tcl``, ``tools/eco_repair.tcl``).
HIGH and LOW are timed in the same session, and the stage fails if either
loses setup or hold at SS or FF, or if a start cell is gone. Run with the
repair turned off (``ECO_HOLD_MARGIN=-1000 ECO_HOLD_MODES=none``), it
stops as it should::

    Error: eco_hold.tcl, 107 eco: scan_ss hold, scan_ff hold, capture_ss hold, capture_ff hold

The ECO then goes through the released fill, GDS, abstract and timing
steps. ``scripts/eco_cells.py`` compares the two DEFs::

    added    logic   1060  fill   1750
      BUFx2_ASAP7_75t_R                 747
      BUFx4_ASAP7_75t_R                 313
    removed  logic      0  fill   4699
    resized  logic    254

The resized cells stay in place (the repair sizes up where padding took
setup slack), and the fill is laid again. ``scripts/eco_path_groups.tcl``
sorts the hold cells by the clocks of the registers around them, in the
capture setting at FF:

============================================ ======
Capture domain (launch domains)              Cells
============================================ ======
DFI (PHY and DFI: read FIFO, status)         687
PHY (DFI and PHY: command crossing)          171
PHY (ring and PHY: ring segment)             166
ring (PHY and ring: handshakes, status)      15
PHY or ring, from input ports                14
other (to output ports, or mixed)            7
============================================ ======

4 Timing before and after
=========================

Release 1.0's routed partition under the ECO's constraints
(``make timing-start``) and the ECO partition (``make timing-final``),
each corner in a session of its own on extracted wires, in ps:

======== ====== ================ ================ =========================
Mode     Corner Setup, 1.0 / ECO Hold, 1.0 / ECO  Hold TNS, 1.0 / ECO
======== ====== ================ ================ =========================
high     SS     318.4 / 318.5    42.2 / 42.2      0 / 0
high     FF     465.2 / 464.9    20.0 / 19.4      0 / 0
low      SS     529.4 / 521.9    42.2 / 42.2      0 / 0
low      FF     658.0 / 657.8    20.0 / 19.4      0 / 0
scan     SS     963.9 / 963.9    -31.4 / 27.9     -1,206.9 / 0
scan     FF     980.7 / 980.7    -16.9 / 11.2     -2,797.5 / 0
capture  SS     963.9 / 963.9    -31.4 / 27.9     -1,206.9 / 0
capture  FF     980.7 / 980.7    -16.9 / 11.2     -2,797.5 / 0
======== ====== ================ ================ =========================

The ECO session itself reads 17.4 ps in ``scan`` and capture at TT.

5 Sign-off
==========

The first sign-off of the ECO (its configuration without the typical
budget) failed three checks::

    FAIL  slack   fail hold/scan/TT: -0.012006 ns (at least 0), ...; 129 of 11579 endpoints miss
    FAIL  sdc     fail uncertainty/scan: scan_clk setup, scan_clk_phy setup: 0.15 ns (above 0 and at least 0.3)
    ERROR record  0 of 1 items passed

Sign-off times TT as well, where the SS budget had held. With the TT
budget (commit ``2e39572``) the second run failed only the constraint
check, on the same item: the single clock of release 1.0 took its setup
uncertainty limit from the ring port (150 ps), while a clock on the DFI or
PHY port is held to the scan clock's 300 ps. With 300 ps on the three
clocks (commit ``d9745c8``), the ECO came out cell for cell as before, and
the third run, with ``--record``, gives::

    SIGNOFF PASS dfi_subchannel-eco: 28 passed; not applicable: macros,
    antenna, rebuilt, levels, faults, record

    PASS  frozen   5 of 5 items passed
    PASS  goals    3 of 3 items passed
          note: cells_added = 1060, with no bound
          note: nets_rerouted = 1721, with no bound

The verdict lines are in ``runs/signoff/dfi_subchannel_eco_run37.txt``
and its 16 figures in ``runs/signoff.csv`` (setup +327.1 ps at SS, hold
+10.8 ps, cell area 3,806.6 um2, power 7.64 mW). The frozen table against
release 1.0 (logic, pins, outline, placement and clock tree) passed in
all three runs.

A ``--release`` run of the same configuration, with the recorded figures
compared, gives SIGNOFF PASS with 29 checks
(``runs/signoff/dfi_subchannel_eco_release.txt``).
