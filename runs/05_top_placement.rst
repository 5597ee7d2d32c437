==========================================
Run 05: top placed at SS
==========================================

The top was placed at commit ``e8f0edc`` on a rectilinear L outline
computed from the partition's abstract (92.016 x 58.05 um) and the
synthesized top area. The outline figures below come from the floorplan
report.

============================ ==================
Figure                       Value
============================ ==================
Partition step               94.464 um
Channels                     2.448 um
Long leg                     375.408 x 58.05 um
Strip                        30.24 um
Notch                        30.024 x 58.05 um
Bounding box                 405.432 x 88.29 um
Aspect                       4.59
Top cells + SRAMs            1,558.1 + 4,681.6 um2
Top utilization              49.2% (target 52%)
Placed cells                 20,666
============================ ==================

The leg's aspect is 4.59 rather than about 5, because the partitions came
out smaller than the plan's estimate (run 01) while the strip had to grow
to 30.24 um for upright SRAMs (run 03). Widening the channels to reach 5:1
would only add dead area.

Setup slack with ideal clocks, partitions by their placed abstract, is
given below.

===== ========= =========
Mode  WNS (ps)  TNS (ps)
===== ========= =========
high  +302.7    0
low   +304.6    0
scan  +304.6    0
===== ========= =========

The worst path in high runs from the frequency sequencer's status to
``u_subchannel0/dfi_restart`` across half the die, with 341 ps of wire. In
low and scan it is the 1 ns bound on the raw ring reset from the west end
to subchannel 3. The four top chains hold 878, 878, 878 and 877 flops,
with lockup latches where they change clock tree. The PHY ports sit on
their partition's pins without a top buffer; whether sign-off's
electrical check accepts the partition's own output buffers there was
not yet known at this stage.
