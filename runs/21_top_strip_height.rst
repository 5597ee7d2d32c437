==========================================
Run 21: top strip raised to 45 um
==========================================

The first global route of the top (``make grt-top``) ran on the 30.24 um
strip of run 05, with the clock trees of run 20. It overflowed everywhere
along the strip, and the layer adjustment made no difference, so the
demand was real. The report of the first attempt read as follows.

::

   M6   Horizontal  ...  89.92%   5 / 0 / 43080
   Total            ...  46.39%  20 / 9 / 83361
   [WARNING GRT-9012] 27% of the die asks for more than detailed routing
   can fill, up to 426% near (182.4, 0.0) um.

1 Cause
=======

Upright, the SRAMs are 28 um tall and close M1 to M4 over nearly the full
height of a 30.24 um strip, for 42% of its length. Horizontal wires then
had M6 alone across each SRAM column, and the short gaps between SRAMs for
M2 and M4. The congestion markers lay between y = 55 and 90 um along the
whole strip, and the router sent the overflow down over the partitions on
M7 into their south pin bands. With adjustments of 0.25, 0.10 and 0 the
marker count was 10,568, 10,383 and 10,050.

2 Fix
=====

``STRIP_MIN`` went from 30 to 45 um, so that a band of about 15 um with all
layers open runs above the SRAMs. The trunks of the clock trees moved into
that band. The layer adjustment then went from 0.25 to 0.10, because the
last edges over the reduced capacity all had free tracks (GRT-9010), and
global routing now refuses an edge only where its use passes the full
capacity.

3 Results
=========

The figures before and after the change are given below.

=============================== ================ ================
Figure                          Strip 30.24 um   Strip 45.09 um
=============================== ================ ================
Die (bounding box)              405.4 x 88.3 um  407.4 x 102.9 um
Top utilization (project's)     48.8%            33.1%
Leg aspect                      4.59             3.96
M6 use at global route          89.9%            34.5%
Edges over reduced capacity     10,568           1 (at 0.10)
Edges over full capacity        thousands        0
=============================== ================ ================

The top's utilization now misses its 52% target by 19 points, and the
leg's aspect falls below the 4.5 that the floorplan check asks. Both
follow from the upright SRAMs, whose turned placement failed the pin
access trial (runs 03 and 04). The partition came out at 92.286 x 57.78 um
in the abstract that this run read.
