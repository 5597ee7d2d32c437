=====================================================
Runs 34 and 35: the top in step at SS, and pin cuts
=====================================================

Run 34 (commit ``7b486ac``) brought the top's trees into step at SS again
after run 33's attempt at FF, with every delay cell that leaves its groups
further apart taken out again. The top was rebuilt from its clock trees
on run 33's partition. Its flat timing passes every mode at SS and
``high`` and ``low`` at FF, and the clock budget passes in every mode:
``scan_clk`` reaches every tree 470 to 495 ps after its port, and the
sinks of all trees stand within 53.8 ps of each other. ``scan`` and the
capture setting miss hold at FF by 16.0 ps, on ``u_subchannel3``'s ring
segment synchronizers (section 2 of run 30's record gives the cause).

1 Sign-off of run 34
====================

The whole sign-off with ``--record`` ended::

    SIGNOFF FAIL dfi_gearbox (not signed off): 27 passed; failed: drc, goals
    fail rule/V4.S.1-2-3: 38 of 'Min. spacing between V4 : 33nm' at
         (106.62, 65.03) in dfi_gearbox, (120.64, 65.03) ... and 35 more
    fail die_area_um2: 43833 (at most 38600)

The markers stand in pairs at the partitions' north edge: a V4 from 65.04
to 65.06 um, which the top's router dropped onto the top end of a
partition's M5 pin, 30 nm above the partition's own V4 onto the same pin
(65.01 um), where the deck asks for 33 nm. The partition's abstract shows
its pins and wires but none of its vias, so the top's router could not see
the cut below. The deck ran on 97 of the die's 484 windows, so earlier
runs, whose windows were drawn elsewhere, may have held the same pairs. The
die-area goal is listed as pending with its three attempts.

2 Run 35
========

The partition's abstract now covers V3, V4 and V5 over both pin bands
(``ABSTRACT_BAND_CUTS``, commit ``4dd7293``), so that the top reaches each
pin on its own layer. The partition itself is unchanged; its LEF was
rebuilt, and the top was rebuilt from its floorplan on it.

============================== ================ ================
Figure                         Run 34           Run 35
============================== ================ ================
Setup slack, SS, flow's final  +172.8 ps        +172.3 ps
Hold slack, FF, flow's final   +12.4 ps         +12.3 ps
Router's markers (notch pins)  15               15
============================== ================ ================

The 15 markers that the router leaves are the notch ports' contact with
the die's notch edge, which the router counts as an obstruction. They were
12 in run 29 as well, and the sign-off's routing and DRC checks do not
count them.
