====================================================
Runs 32 and 33: partition hold margin and sign-off
====================================================

Run 31 left the flat timing of ``scan`` at FF missing hold by 6.3 ps on
synchronizers between a partition's PHY and DFI domains, and run 30 had
missed ``high`` and ``low`` at FF by 2.5 and 3.0 ps on the PHY read data into
``u_subchannel0``. Both are paths inside the partition whose hold the
partition's own views read a few ps better than flat timing does.

1 Run 32
========

The partition's hold margin went from 10 to 20 ps (``HOLD_MARGIN`` in its
route settings), which took its hold cells from 1,168 to 3,695 at the tree
and 611 more at routing, and the top's flow added the capture setting to
the modes that it repairs. The partition's sign-off (``--record``) then
failed one check::

    FAIL  electrical   16 of 19 items passed
          fail slew/high/SS: 10 pins over; worst rebuffer2395/A 0.328 ns (at most 0.32)

Ten nets that the routed repair had rebuffered ended 8 ps over the 320 ps
slew limit. The flat timing of the top on it passed ``scan`` at SS (hold
+16.5 ps, skew over every tree 70.6 ps) and ``high``, ``low`` and the
capture setting at SS, but ``scan`` at FF still missed by 6.4 ps, now on
``u_subchannel2``'s ring acknowledge synchronizer, whose ring flops stood
13 ps after its PHY flops at FF. The extra margin does not reach these
paths by the amount the top's skew between the partition's pins takes.

2 Run 33
========

The electrical repair now keeps a tenth of each slew limit in hand
(``-slew_margin 10``), and the partition was rebuilt from its placement.
Its whole sign-off with ``--record`` gives::

    SIGNOFF PASS dfi_subchannel: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record

The verdict lines are in ``runs/signoff/dfi_subchannel_run33.txt`` and
the 16 recorded figures replace run 27's in ``runs/signoff.csv``.

============================== ================ ================
Figure                         Run 27           Run 33
============================== ================ ================
Setup slack, SS (sign-off)     +337.5 ps        +327.1 ps
Hold slack, FF (sign-off)      +9.5 ps          +18.9 ps
Cell area (sign-off)           3,502 um2        3,720 um2
Power, workload (sign-off)     7.27 mW          7.50 mW
Wire length                    118,981 um       122,745 um
============================== ================ ================

Run 33 also tried bringing each of the top's PHY trees into step at FF
with its partition's DFI and ring flops, on the placed top's estimated
wires. Routed and extracted, that left ``u_subchannel3``'s PHY flops 28 ps
after its ring flops at SS, the skew over every tree at 92.2 ps and
``scan`` at SS 3.7 ps short, so the trees went back to being brought into
step at SS (run 34).

3 Surviving mutant
==================

The partition's mutant draw passes with one survivor, as in runs 10 and
27: the reset value of ``u_write_shifter.current_phase`` with bit 0
inverted (``write_shifter.sv:103``). It was traced and simulated against
the clean design and found equivalent at the top's ports under the
controller rules of the Yambol-DFI Interface Specification. The stray bit
leaves the shifter at the second PHY edge after the reset's release, while
the working copy, cleared by the same reset, cannot load a non-zero offset
before the third edge, and offset 0 never selects the beat that holds the
bit. Its one remaining effect is a two-cycle drop of the partition's
``dfi_idle`` after each release, which ends before ``dfi_ready`` can rise
and which the top's frequency-change sequencer reads only for a request
that breaks the controller rules. All twelve bench runs, both PHY reset
runs at two phases and PHY resets in LOW with offsets reloaded from the
shadows gave identical top outputs, hashed every 125 ps, for both designs.
No check was added, because none that the specification defines can see
it.
