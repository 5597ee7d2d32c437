==========================================
Run 36: hand-off views of both levels
==========================================

The partition ``dfi_subchannel`` and the top ``dfi_gearbox`` now have a
set of hand-off views, built by ``make views`` into ``build/views/<level>/``
and read back by ``make views-check``. Both were run at commit ``97605d5``
with this change's files added and not yet committed (``flow/views.mk``,
its three scripts in ``flow/scripts/`` and two in ``scripts/``, and
``constraints/dfi_subchannel/capture.sdc``), in a clone whose build folder
was a copy of the layouts of run 29, with ``NUM_CORES=4``. The layouts are
those of runs 27 and 29.

1 Views
=======

Each level gets the views below. The GDS, LEF, Liberty and netlist are
copies of the flow's results; the SPEF and SDC are written from the
routed database.

=================================== ==========================================================
File                                Content
=================================== ==========================================================
``<level>.gds``                     merged layout, ``final.gds``
``<level>.lef``                     abstract, as the top reads the partition's
``<level>_{ss,tt,ff}.lib``          timing views of the abstract stage
``<level>.v``                       routed netlist, ``final.v``
``<level>.spef``                    extraction of the routed layout, the kit's only corner
``<level>_<mode>_{ss,ff}.sdc``      self-contained constraints of ``high``, ``low``,
                                    ``scan`` and ``capture``, one file for each corner
``manifest.txt``                    commit, extraction rules, estimates and SHA-256 sums
=================================== ==========================================================

Each SDC is written by ``write_sdc`` after the mode's file has been read
at that corner alone on the extracted layout, as the flow's final timing
reads it, so that the port budgets hold the register nearest that
corner's mean clock arrival (``at_mean_arrival``). That register differs
between SS and FF (in ``high`` the partition's ``dfi_clk_h`` budget counts
from ``u_cmd_crossing.g_entry[0].entry[65]`` at SS and from
``u_read_aligner.u_read_fifo.g_read_lane[4].lane_data[36]`` at FF), so a
single file cannot serve both corners; an earlier trial that chose one
register for both picked a third one. Each file names its corner's
library in ``set_driving_cell`` and is read with that corner's libraries.

The top's three Liberty views carry the arcs of ``fakeregfile_64x64``
from its typical-only model, under the SDC's 10% derate, so they are
estimates, and so is every top figure below. The manifest says so.

2 Extraction corners
====================

The kit's rules file, ``rcx_patterns.rules`` of the ASAP7 platform,
holds one extraction model (``DensityRate 1 0`` and a single
``DensityModel 0``), and ``setRC.tcl`` holds one set of per-layer values
for estimates. There is no maximum-RC or minimum-RC extraction in the
kit, so no slow and fast SPEF were built. Each level has one SPEF, named
for no corner, which is byte for byte the extraction that the flow's
final timing reads (``build/<level>/logs/final_high_ss.spef``). The
extraction script stops if the rules file holds any other number of
models.

3 Flow stages under make views
==============================

``make views`` runs the flow's ``gds abstract`` of the partition and
``gds-top abstract-top`` first, then each level's views in a make of its
own. On the copied build folder of commit ``97605d5`` the stage hashes
from synthesis to ``6_final`` matched at both levels. Three things ran
all the same:

* The abstract stage of both levels, whose hash had changed because
  ``scripts/abstract_lef.py`` was changed at commit ``d049276``, after
  the copied abstracts were written. Its LEFs and Liberty views came out
  byte for byte as before.
* The GDS merges, because ``klayout.lyt`` is made by date and the clone's
  ``config.mk`` files are newer than the copied one. KLayout's layout
  comparison found the new GDS of both levels equal to the copied ones.
* Every partition stage from synthesis, once
  ``constraints/dfi_subchannel/capture.sdc`` was added, since every file
  in the constraints folder is an input of every stage. With the abstract
  it took 2 minutes 23 seconds, and the netlists, DEF, LEF and Liberty
  views came out byte for byte as before, so no top stage but the GDS
  merge ran.

That rebuild left the partition's ``final.gds`` older than its new
``final.def`` within the same make, because the DEF has no recipe of its
own and the merge did not see it change. The views refuse such a GDS::

    build/dfi_subchannel/final.gds is older than final.def: run make views again

The next ``make views`` merged both levels again, in one to two minutes,
and the one after it took 1.5 seconds with nothing to do.

4 Read-back
===========

The abstracts and Liberty views were read into the router
(``read_lef``, ``read_liberty``) and their pins compared, and the Liberty
views into OpenSTA 3.1.0 (``read_liberty``), where the pins of the three
corners were compared. Each level's routed netlist was then timed in
OpenSTA from its views alone, with ``read_verilog``, ``read_sdc`` and
``read_spef``, in every mode at SS and FF (the top with the partition's
views). ``make views-check`` took 14 minutes, and every check passed::

    PASS view/dfi_subchannel/router 1579 pins, 3 Liberty views
    PASS view/dfi_gearbox/router 6095 pins, 3 Liberty views
    PASS view/dfi_gearbox/scan/ff setup 624.3 hold 10.4

The warnings counted in those reads are listed below.

==================================== ======================= =======================
Read                                 dfi_subchannel          dfi_gearbox
==================================== ======================= =======================
LEF, router                          0                       0
Liberty, router (SS, TT, FF)         1, 2, 2                 0, 1, 1
Liberty, OpenSTA (SS, TT, FF)        0, 0, 0                 0, 0, 0
Kit libraries, each timing session   30                      30
Netlist, each timing session         7                       6
SDC, each timing session             0                       0
SPEF, each timing session            0                       0
Unannotated drivers counted          0                       0
==================================== ======================= =======================

In the router the partition's views warn that ``ring_out_rdata[31]`` and
ten more pins have no timing group (the unused ring bits), and the TT and
FF views of both levels that their cell was read from an earlier library.
The 30 library warnings are the kit's own (``timing group from output
port``, ten in each SIMPLE library), and the netlist warnings name the
filler and tap masters, which have no Liberty view and link as empty
black boxes. The partition has 25 unannotated drivers, all full-adder
``CON`` outputs whose nets reach no load (``_23380_/CON`` and 24 more);
they are listed apart and not counted. The top has none. Each partition
view holds 3,105 arc sets and each top view 12,213, with the same 1,579
and 6,095 pins at every corner.

The mode files were read cleanly when the SDC views were written: no
warning at the partition, ``capture.sdc`` included, and at the top one in
``scan`` and ``capture``, where each partition's three clock pins carry
``scan_clk``, which its Liberty view cannot show as one clock. That one is
allowed by count.

5 Timing from the views
=======================

The worst slacks are compared with the flow's own final timing
(``build/<level>/reports/final_<mode>_<corner>.rpt``, the router's
timer on the mode's file), with the router's timer reading the views, and
with OpenSTA reading the views. Setup is given at SS and hold at FF, in ps.

============== ======== ========= ========= ========= ========= ========= =========
Level          Mode     Setup SS  Setup SS  Setup SS  Hold FF   Hold FF   Hold FF
                        flow      router    OpenSTA   flow      router    OpenSTA
============== ======== ========= ========= ========= ========= ========= =========
dfi_subchannel high     327.6     327.6     332.2     10.0      10.0      10.0
dfi_subchannel low      517.8     517.8     545.7     10.0      10.0      10.0
dfi_subchannel scan     963.9     963.9     963.8     10.0      10.0      10.0
dfi_subchannel capture  none      963.9     963.8     none      10.0      10.0
dfi_gearbox    high     160.3     160.3     159.8     12.5      12.5      12.6
dfi_gearbox    low      182.6     182.6     182.6     12.5      12.5      12.6
dfi_gearbox    scan     182.6     182.6     182.6     4.7       4.7       10.4
dfi_gearbox    capture  none      182.6     182.6     none      4.7       10.4
============== ======== ========= ========= ========= ========= ========= =========

The router's timer gives the flow's figures exactly, so the SDC and SPEF
views carry the flow's constraints and parasitics. OpenSTA differs in two
ways. On the partition's ``high`` path to ``double_pop`` its data arrival
is 775.0 ps against 779.5 ps, a delay-calculation difference of 4.5 ps.
On port paths with a ``-reference_pin`` it takes another clock arrival at
the reference register: for ``phy_rddata_en[1]`` in ``low`` at SS it uses
186.3 ps with no reconvergence credit, where the flow's timer uses
151.5 ps less 6.9 ps of credit, so the required time is 961.3 against
933.3 ps. The same reading lifts the top's worst hold in ``scan`` at FF,
at the output ``phy0_wrdata[204]``, from 4.7 to 10.4 ps. A team timing
these views in OpenSTA 3.1.0 therefore sees port paths up to 27.9 ps
(setup) and 5.7 ps (hold) more optimistic than the flow's timer.

The new partition ``capture`` setting gives the same worst figures as
``scan``. Its first draft read the scan ports through ``ports.sdc``'s
mission branch, which times them from the ideal edge of ``scan_clk``, and
missed hold by 109.7 ps at SS from ``scan_in[1]`` to an ``SI`` pin whose
clock arrives at 185.0 ps. The file now gives the scan ports the scan
mode's budget against the mean arrival, and it reads the crossing file as
for shift, because with every clock port on ``scan_clk`` the mission
branch would bound ``scan_clk`` to itself and drop its hold checks. The
partition alone holds its three clock ports at one arrival, so the flat
capture hold of run 29 (-67.0 ps inside ``u_subchannel3``), which comes
from the top's trees reaching those pins at different times, is seen by
neither level's view timing.

6 Own checks and what was not checked
=====================================

Each check was seen to fail once on a bad input:

====================================== ===================================================
Bad input                              Result
====================================== ===================================================
rules file with a second model         extraction stops, ``holds 2 extraction corners``
``capture.sdc`` naming a missing port  no SDC view, ``reads with 1 warnings (allowed 0)``
LEF with ``dfi_idle`` renamed          router FAIL, 1 pin only in the LEF, 1 only in Liberty
TT view with ``dfi_idle`` renamed      Liberty FAIL, 2 pins differ from the first view
view SDC naming a missing port         timing FAIL, 1 warning reading the SDC
SPEF without one net                   timing FAIL, 1 driver unannotated
one kit library left out               timing FAIL, 1,222 black boxes
GDS older than its DEF                 GDS view refused (section 3)
====================================== ===================================================

Not checked: the TT views were read but not timed, because the flow has
no TT session and no TT SDC was written; the GDS views were compared
with the copied layouts by KLayout and read by no other tool; sign-off
was not run on the views. No figure from a maximum-RC or minimum-RC
extraction exists, for the reason in section 2. The partition's
``capture`` setting is used by the views alone, since the flow's stages
time only ``high``, ``low`` and ``scan``.

7 Views of the final layouts
============================

``make views views-check`` was run again in the project's own build on the
final layouts, the top of run 35 and the partition of run 33 (commit
``7d21d7f``), and again after the top's abstract was cut to the die's
outline (commit ``17b38e0``, section 8). No layout stage was redone.
Every read-back check passes. The worst slacks read from the views are
given below (ps), and equal the flow's own final reports of both runs.

============== ======== =============== =============== =============== ===============
Level          Corner   high            low             scan            capture
                        setup / hold    setup / hold    setup / hold    setup / hold
============== ======== =============== =============== =============== ===============
dfi_subchannel SS       318.4 / 42.2    549.2 / 42.2    963.8 / 51.9    963.8 / 42.2
dfi_subchannel FF       479.3 / 20.0    664.8 / 20.0    980.7 / 20.1    980.7 / 20.0
dfi_gearbox    SS       173.1 / 48.4    230.1 / 48.4    230.1 / 40.7    230.1 / 40.7
dfi_gearbox    FF       316.3 / 12.7    432.3 / 12.2    647.0 / 13.2    647.0 / 13.2
============== ======== =============== =============== =============== ===============

The router read the partition's LEF with 1,579 pins and the top's with
6,095, each against its three Liberty views.

8 The top's abstract and the notch
==================================

The top's LEF of run 35 held one obstruction over the whole macro
rectangle on the base layers (wells, implants, Active, Gate) and on M8, M9
and Pad, as the abstract writer puts it there, so the notch that the PHY's
PLL and master take was closed on those layers. ``scripts/abstract_lef.py``
now cuts every shape on a layer without a routing cover to the die's
outline. The routing layers keep the shapes that the layout holds at the
notch's top edge: the notch ports' wires reach up to 0.2 um below it, on
M4, M6 and M7, in 40 shapes. The LEF's ``SIZE`` stays the bounding box, so
the notch is free of obstructions but not cut out of the macro's size.
