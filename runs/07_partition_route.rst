==========================================
Run 07: partition routed and signed off
==========================================

The partition of run 06 was routed on M2 to M6 (``make grt route final
gds timing-final abstract``) and then signed off as a whole
(``signoff run signoff/dfi_subchannel.toml --out build/signoff_sub``).
The sign-off configuration now names the synthesized netlist
``build/dfi_subchannel/1_synth.v``, which it had named ``synth.v``, a file
that the flow never wrote. The routed layout is given as DEF, because the
sign-off sessions cannot read the router's database.

Routing
=======

Global routing ended without overflow. The congestion report stayed
empty, and the tightest gcells held 81% of what detailed routing can fill::

    Total   608766   199991   32.85%   0 / 0 / 0
    Tightest area (84.4, 31.9) (86.6, 34.2) um: 81% of what detailed routing can fill

Detailed routing left no violation after its fifth iteration (2,012
markers after the first). On the extracted wires, hold at FF stood at
+3.5 ps against the 10 ps margin, with 181 endpoints under it. The repair
on routed wires added 423 hold buffers, rerouted the touched nets and
ended at +10.0 ps. The antenna check found no violation (the kit has no antenna
rules), and after the fillers went in the router's own check and the
wiring check were clean.

The routing stages changed the figures as shown below (high mode, worst
of the two corners for hold).

========================== ============ ============ ============
Figure                     Tree         Global route Routed
========================== ============ ============ ============
Setup at SS (ps)           +346.6       +340.2       +345.0
Hold at FF (ps)            +9.8         +2.9         +10.0
Cells                      18,770       18,770       19,193
Overflow                   n/a          0            n/a
Router violations          n/a          n/a          0
========================== ============ ============ ============

Timing of the routed layout
===========================

Each mode and corner was timed in a session of its own on extracted
wires. Skew is the earliest early against the latest late arrival at the
register clock pins, derates included, and insertion delay is that latest
arrival.

===== ====== ========== ========== ========== ================================
Mode  Corner Setup (ps) Hold (ps)  TNS (ps)   Insertion / skew (ps)
===== ====== ========== ========== ========== ================================
high  SS     +345.0     +34.7      0          dfi 200/38, phy 192/46, ring 189/35
high  FF     +477.3     +10.0      0          dfi 110/21, phy 109/26, ring 103/21
low   SS     +537.2     +34.7      0          dfi 200/38, phy 192/46, ring 189/35
low   FF     +665.3     +10.0      0          dfi 110/21, phy 109/26, ring 103/21
scan  SS     +963.9     +34.7      0          scan 200/53
scan  FF     +980.6     +9.9       0          scan 110/28
===== ====== ========== ========== ========== ================================

Sign-off read the same layout as shown below.

========================== ==========================
Figure                     Value
========================== ==========================
Setup slack (high, SS)     +353.0 ps
Hold slack (FF, all modes) +8.9 ps
Clock skew                 23.8 ps
Clock latency              180 ps
Port skew                  12.7 ps (limit 50 ps)
Clock slew (TT)            26.3 ps (limit 60 ps)
Cells placed               19,193
Cell area                  3,500.4 um2
Utilization                70.2%
SLVT share                 0.1%
Router violations          0
DRC deck violations        0
IR drop                    0.11% (share 0.8%)
Power (high, TT)           7.29 mW
========================== ==========================

Verdict
=======

Sign-off failed on three checks. Every layout, timing and deck check
passed. The failures are listed below.

=============== ===================================== ==========================================
Check           Item                                  Finding
=============== ===================================== ==========================================
gatesim         synth and final, all 10 tests         fails with random start states (seeds 1
                                                      and 2), passes from ones and seed 3
structure       constant_output                       11 constant outputs, ``ring_out_rdata[15]``
                                                      and up
structure       unread_input                          17 unread inputs, ``ring_in_wdata[15]``
                                                      and up
record          run                                   no row for the partition in
                                                      ``runs/signoff.csv``
=============== ===================================== ==========================================

The gate simulations fail in the same way on the synthesized netlist and
on the routed one, so the layout is not their cause. Every error falls in
the first 1.5 ns, before the synchronous resets have reached the
registers, for example::

    ERROR 550 ps: sub 0: unexpected read word, valid 0011
    ERROR 550 ps: sub 0: PHY command a249aae38928bb630 with none expected
    ERROR 1500 ps: sub 2: init_complete fell with no reset or request

The bench checks the outputs from the first edge, while the registers
still hold their start state. The structure findings come from the RTL's
ring words, of which only the low bits are used. Neither was changed
here. The record row is written by a run with ``--record``, which was not
made.

The views for the top (LEF and the SS, TT and FF timing views) were
written from the routed layout, each corner in a session of its own and
without the port drivers. The outline is now 92.286 x 57.78 um, against
92.016 x 58.05 um in run 02, because the RTL of commit ``84d6714`` was
synthesized afresh. Equivalence of the routed netlist was proved by
sign-off (``equiv`` and ``rtl``), not by the flow's own ``ci-equiv``.
