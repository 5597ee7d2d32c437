==========================================
Run 23: whole sign-off of the top
==========================================

The routed top of run 22 was signed off whole with ``signoff run
signoff/dfi_gearbox.toml --out build/signoff_top -j 4``, after the
partition's own whole run had passed on the GDS that the top merges. Its
``[files]`` name ``build/dfi_gearbox/1_synth.v``, ``final.def`` and
``final.gds``, and the partition's ``[[macro]]`` names its
``final.gds``. Two earlier starts were stopped within a minute, because
the netlist reader refused a cell and a net of one name (run 22).

1 Failing checks
================

Every check that failed is listed below with its figure.

The run was stopped after about 55 minutes, before ``clocks``, ``sdc``,
``constrained``, ``exceptions``, ``drc``, ``mutants``, ``levels`` and the
goals had ended, so it gave no verdict and those checks stand unchecked
here. The checks that had ended are given below.

============ ====== ==============================================================
Check        Result Figure
============ ====== ==============================================================
lock         PASS   2 of 2
size         PASS   2 of 2
design       PASS   14 of 14
placement    PASS   4 of 4
grid         PASS   7 of 7
lvs          PASS   7 of 7
routing      PASS   5 of 5, no router marker
equiv        PASS   6 of 6
power        PASS   14 of 14
rtl          PASS   6 of 6
corners      PASS   14 of 14
macros       PASS   11 of 11
bench        PASS   24 of 24
coverage     PASS   3 of 3
structure    FAIL   5 lockup latches ``scan_lockup_0`` to ``_4`` not under [[allow]]
crossings    FAIL   9 of 14; see section 2
ir           FAIL   VDD 1.266%, VSS 1.267% (at most 1.2%), 8.9 mV at the SRAMs
parasitics   FAIL   3,024 of 36,255 nets without parasitics (PHY port nets), SS, TT, FF
electrical   FAIL   9 of 19: slew 0.939 ns at ``u_phy_clk_mux3.u_test_mux/A2`` (SS,
                    at most 0.32) in every mode and corner; 3,024 PHY ports unbuffered
slack        FAIL   56 of 63: hold -10.4 ps high FF (305 ends), -10.9 low FF (337),
                    -11.5 scan FF (510), -6.8 high TT, -7.5 low TT, -7.8 scan TT,
                    -1.8 scan SS, all at ``phy<c>_rddata`` into the partitions
gatesim      FAIL   19 of 20: final netlist, ``test=errors``, 57 errors ("credit
                    returned beyond 64") from every start; the synthesized netlist
                    passes the same test
============ ====== ==============================================================

The lockup latches are now listed under ``[[allow]]`` in the configuration
with their reason; that entry was written after the run started, so this
run still counts them.

2 Causes
========

The PHY ports of each partition are wired from the partition pin straight
to the die edge, by the floorplan of run 05. Sign-off finds no wire on
those 3,024 nets to extract, and no buffer between the port and the logic
inside the partition, so ``parasitics`` and ``electrical`` fail on them.
Their hold misses (up to 11.5 ps at FF) are the window described in run
20, which the top cannot widen without a cell on those nets.

The slew on ``u_phy_clk_mux*.u_test_mux/A2`` comes from the inverted
``test_mode`` level, one net that runs from the notch corner to all six
clock muxes with no buffer. It is constant in every mode, and the tree
builder and the repairs take it for part of the clock network.

The IR drop of 1.27% against 1.2% lies at the SRAMs, whose M5 straps join
the core grid only through M6 pairs every 5.4 um.

In ``crossings``, three scan chains pass from a synchronizer's first stage
straight into a lockup latch or the scan output, which the stitching by
location allowed. Two items are entries of the crossing list that the
design's status path needs (``u_freq_switch.busy`` into the ring's status
synchronizer, and ``u_freq_switch.running``), which are not layout.

The final netlist fails ``test=errors`` in simulation although ``equiv``
proves it equal to the synthesized one, which passes. The cause was not
found in this run. A race in the zero-delay simulation between the
partition's clock pins, which hang one hop above the taps, and the top's
registers behind the leaf cells is one candidate that a later run has to
confirm or rule out.
