==================================================
Run 09: partition core sized after the scan swap
==================================================

The floorplan check read the partition at 62.3% when placement started,
against the starting target of 54%. The core had been sized from the
synthesized area, and the scan swap that follows replaced 5,754 flops by
their scan twins (SDFHx1, 1.35 um wide, against DFFHQNx1 at 1.08 um), which
added about 420 um2 to a core sized for 2,711 um2.

The swap now runs before the outline is computed, so the core is sized for
the netlist that placement starts from. The flow ran from synthesis to GDS
in under three minutes at commit ``539c8c8``, and a second build after the
rename of one flow variable gave the same DEF byte for byte.

The figures before and after are given below.

=========================== ===================== =====================
Figure                      Run 07                Run 09
=========================== ===================== =====================
Core                        90.126 x 55.62 um     96.606 x 59.94 um
Die                         92.286 x 57.78 um     98.766 x 62.10 um
Utilization, placement start 62.3%                54.0%
Utilization, global place   63.6%                 55.0%
Setup, SS (high/low/scan)   +345 / +537 / +964 ps +330 / +525 / +964 ps
Hold, FF                    +10.0 ps              +10.1 ps
Floorplan check             14 passed, 1 failed   15 passed, 0 failed
=========================== ===================== =====================

The larger partition lengthens the top's leg by about 26 um. The sign-off
of run 08 was made on the smaller core and is repeated on this layout.
