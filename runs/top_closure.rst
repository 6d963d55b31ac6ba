.. ============================================================================
.. top_closure.rst
.. Top timing, clocks and DRC closure, and the partition bench
.. ============================================================================

===========
Top closure
===========

1. Runs
=======

The runs below rebuilt the top from its placement on the frozen RTL, with the
partition of commit cfba88d unchanged. Each row is one top layout. The
routed check times the slow corner with 12% more and the fast corner with
12% less capacitance than the nominal extraction, as sign-off does; sign-off
figures come from its slack, electrical, clocks, routing, antenna, placement
and structure checks on the same layout.

=================================== =============== ========= =========== ==================
Layout                              ECO setup (ns)  ECO hold  Sign-off    Outcome
                                    before / after  (ns)      setup, hold
=================================== =============== ========= =========== ==================
top at RTL freeze (9727641)         -0.250 / +0.085 +0.056    -0.199,     ECO tried on it
                                                              +0.051      only
views and checks at corner          +0.133 / +0.146 +0.048    +0.156,     port_buffers fails
capacitance, sizing ECO                                       +0.049      at smp_chan[3],
(9e66712, 28498d4)                                                        then passes
widened strap obstructions          -0.291 / +0.060 +0.032    +0.160,     clock slew 222.8 ps
(111a2b2 with the change of                                   +0.032      at typical
ebae6d0)
bank clock buffers (ebae6d0)        -0.048 / +0.309 +0.041    +0.388,     final
                                                              +0.027
=================================== =============== ========= =========== ==================

ECO figures are the stage's own, from the nominal extraction of the routed
database scaled to each corner. Its setup figures lay 0.01 to 0.10 ns below
sign-off's on these layouts.

2. Cause and fix
================

Corner capacitance
------------------

The flow wrote the timing views, the hand-off SPEF and the routed check's
parasitics from the kit's nominal extraction at every corner. Sign-off times
the slow corner with maximum RC, which is that extraction with 1.12 times the
capacitance, and the fast corner with 0.88 times. The top read +0.113 ns in
the routed check and -0.199 ns at sign-off. Each corner's SPEF now scales the
nominal file's capacitance unit, so the views and the routed check time the
corners as sign-off does. On the partition the routed check then read
+0.352 ns against sign-off's +0.382 ns.

Sizing ECO
----------

Routing repairs on the nominal extraction and could not reach a margin for
the slow corner's capacitance. A scripted stage on the routed top now
extracts it, times it at the corners' own capacitance, resizes cells on late
paths, buffers or resizes drivers over the slew and capacitance limits,
legalizes, routes the changed nets again and extracts once more, for up to
four rounds. It keeps a result only if setup and hold are no worse. On the
layout of RTL freeze one round took setup from -0.250 ns to +0.085 ns.

Two fixes followed from sign-off. Setup repair after placement had taken out
the input buffer of smp_chan[3], which then drove four gates straight from
the port (port_buffers). The stage now buffers every switching input whose
net reaches anything but buffers, inverters, delay cells or antenna diodes.
One round also left a TopMetal1 spacing violation on u_context._00940_, so
after each detailed route the nets that the router names lose their wires
and are routed again.

Metal5 beside the partition's straps
------------------------------------

The top's DRC showed 16 M5.e markers over u_part0 and u_part1, where Metal5
wires of the top ran 0.22 um from the partition's 4 um supply straps over the
lane SRAMs::

   fail rule/M5.e: 16 of '5.17. M5.e Min. space of Metal5 lines if, at least
   one line is wider than 0.195 um and the parallel run is more than 1.0 um
   is 0.24 um' at (922.55, 91.35) in hydrangea_acq ...

The router keeps only the minimum spacing of 0.21 um from a macro's
obstructions. The abstract's strap obstructions in the corridors now reach
0.03 um further, and the next DRC run showed no M5.e marker.

Context bank clocks
-------------------

With the new abstract, three context banks joined one leaf net of the tree,
up to 352 um from its driver, and its registers saw 222.8 ps of clock slew at
the typical corner against 150 ps. Each bank's clock pin now takes its own
sg13g2_buf_8 placed at the driver of the leaf net chosen for it.

Partition bench
---------------

Two partition mutants survived the top bench: a wrong count of reads owed a
response, which keeps sts_quiet low after a visit, and sts_quiet left out of
the reset. The top's ports hide both. A second bench drives one partition
through its own ports with a model of acq_context and checks the stored
records, the context requests, sts_quiet, sts_ready and the outputs in reset
and sleep. As the partition's extra sign-off bench it brings the partition's
mutant score to 27 of 30. A release counts only the top bench, which catches
25.

Off-grid pins in the kit's SRAMs
--------------------------------

While the partition was not signed off, the top's DRC read the lane SRAMs'
layout inside each partition, which it leaves out as black boxes at the
partition and for the top's own banks. The kit's cell RM_IHPSG13_1P_BLDRV
holds Metal1 pin shapes off the 5 nm grid, 513 in each lane SRAM::

   fail rule/metal1_pin_Offgrid: 8192 of '3.1 metal1_pin_Offgrid:
   metal1_pin layer is Offgrid (All features are on a drawing grid of 5 nm)'
   at (5321.89, 1171.38) in hydrangea_acq ...

Once the partition passed, the top's run took the whole partition as a black
box and the markers went. The project's layout-grid check holds every shape
and placement of the top's GDS but the kit's SRAM layouts to the grid: on the
final layout 732,549 shapes in 90 cells pass, and a cell with one shape 2 nm
off the grid fails it.

Wells beside the black-boxed partition
--------------------------------------

The same black box keeps the partition's NWell but not its taps, so the
top's deck reads the wells of the partition's edge cells as another net than
those of the top's cells 1.44 um away, and NW.b1 wants 1.8 um between wells
of different nets: 826 markers along the partition edges. On the whole
merged GDS both wells are on VDD. The item stands in the pending list as a
limit of the sign-off command, and the project's layout-wells check runs the
kit's NWell and buried-layer rules on the whole merged GDS, with no marker;
two unconnected wells 1 um apart fail it.

DRC run time
------------

With the kit's extra rules, the top's DRC decks were still running after 67
minutes. A release leaves them out above 10,000 cells, and the top's
configuration does too; its DRC then took 62 minutes. The partition runs
them.

3. Sign-off runs
================

The partition's whole run on commit 9335288, with the partition bench, ends
``SIGNOFF PASS acq_partition: 28 passed``, with setup +0.382 ns, hold
+0.046 ns and 39.1 mW.

The top's whole run on the layout of commit ebae6d0, with the open items of
commit 2b178ca, takes the signed-off partition as a black box. LVS inside the
partition and the levels check now pass. Its lines for the checks that did
not pass::

   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 1.1552 % (at most 1), 13.9 mV at u_part1
           fail drop/VSS: 1.1453 % (at most 1), 13.7 mV at u_part1
   OPEN  drc          3 of 4 items passed
           fail rule/NW.b1: 826 of '5.1.NW.b1 : Min. PWell width between
           NWell regions (different net) is 1.8 um'
   SIGNOFF OPEN hydrangea_acq (not signed off): 27 passed; open: mutants,
   ir, drc

Setup is +0.388 ns and hold +0.027 ns. The static drop is judged from the six
TopMetal2 taps once the partition is a black box, and misses as the
project's own check does (1.099%). The NW.b1 markers lie along every
partition edge, where the black box keeps the partition's NWell but not its
taps; the kit's NWell and buried-layer rules, run by the project on the
whole merged GDS, find no marker. The first whole run on this layout, before
these two items were listed, ended FAIL on them.

The following table gives the project's own checks on the final layouts.

=================== ======================================================
Check               Result
=================== ======================================================
power-ratios        idle 13.07%, partial 34.76% of 142.11 mW; no SRAM
                    enabled at idle
gating-share        95.19% (partition 99.92%, top's own flops 77.64%)
ir-drop             partition 0.225%; top 1.099%, fails, listed
flat-timing         setup +0.309 ns (slow), hold +0.040 ns (fast)
reset-x             RTL and netlist pass
scan-flush          2 partition and 8 block chains flush
floorplan-figures   pass
layout-grid         732,549 shapes in 90 cells on the 5 nm grid
layout-wells        no marker on the whole merged GDS
=================== ======================================================
