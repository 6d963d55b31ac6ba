.. ============================================================================
.. integration.rst
.. Datasheet of hydrangea_acq for chip integration
.. ============================================================================

=====================================
Hydrangea-ACQ integration datasheet
=====================================

1. Block
========

``hydrangea_acq`` is the blind SC-QAM acquisition engine of the cable modem
chip, handed over as one hard block in IHP SG13G2. It holds four copies of
the hard partition ``acq_partition`` with 16 lane-buffer SRAMs
(RM_IHPSG13_1P_512x32_c2_bm_bist), four context-bank SRAMs
(RM_IHPSG13_1P_256x64_c2_bm_bist) and the top's own logic. Its function,
ports and registers are given in the specification and the interface
document. This datasheet gives what the chip needs to place, connect, time,
supply and test it.

This is the datasheet of release 1.2. Its top is release 1.1's routed top
after a functional ECO, and its partition is release 1.1's, whose layout is
that of commit cfba88d, unchanged since release 1.0. Layout figures come from
the ECO'd top that ``make eco-handoff`` builds, and sign-off figures from the
sign-off command's whole runs on those layouts. The state of sign-off is in
section 12.

Release 1.2 changes function only. A configuration transfer now waits while
any lane reads the three configuration words, so that every visit reads one
commit (section 6.3 of the specification), where release 1.1 could give one
visit words of two commits. The pins, the outline, the supply taps, the
partition and its views are release 1.1's, and the top's abstract equals
release 1.1's in every pin shape. The table gives what chip integration takes
again.

======================== ====================================================
View of hydrangea_acq    Release 1.2
======================== ====================================================
GDS, routed netlist      new: 74 cells added and 11 removed in the top region,
                         no other cell moved but one buffer by one site
timing model, SPEF       new, from the ECO'd layout; the same pins and number
                         of arcs
constraints by mode      new files, the same constraints
scan chains              new: chains 2 and 6 are 4 flops longer (section 9)
abstract (LEF)           new file: the same pins, with obstructions that
                         follow the top's changed wires
acq_partition views      release 1.1's, unchanged
======================== ====================================================

2. Outline and neighbours
=========================

The block is a rectangle of 5443.20 x 1360.80 um (7,407,107 um2) with its
origin at the lower left corner, placed R0 in the chip with the long edges
north and south. The channelizer sits to the north and the demodulator bank
to the south, and their heights fix the block's. The AHB-Lite fabric, the
clock and reset sources and the scan tester connect on the west edge. The
east edge has no pins.

The table gives the parts of the block from west to east.

================ ======================= ====================================
Part             x range (um)            Content
================ ======================= ====================================
west strip       0 to 40.32              port and clock input buffers
u_part0          40.32 to 1074.72        partition, placed MY
channel          1074.72 to 1094.88      repeaters and supply
u_part1          1094.88 to 2129.28      partition, placed MY
top region       2129.28 to 3354.24      capture, context banks, control
u_part2          3354.24 to 4388.64      partition, placed R0
channel          4388.64 to 4408.80      repeaters and supply
u_part3          4408.80 to 5443.20      partition, placed R0
================ ======================= ====================================

Along the north and south edges a band of 30.24 um carries the top's
TopMetal1 supply rails and holds no cells. The table gives how close the
block's drawn shapes come to each edge, measured on the block's DEF and
merged GDS, and how far from the edge the chip must keep its own NWell. The
distance follows from the kit's NW.b1 spacing of 1.8 um between wells of
different nets, which a chip-level DRC applies when it takes the block as a
black box, as the top's own sign-off does with its partitions (section 12).
Every layer of the block stays inside its outline.

===== ================================================== =====================
Edge  Nearest shapes of the block                        Chip NWell keeps off
===== ================================================== =====================
west  cells 0.48 um inside, their NWell and pSD 0.24 um  1.56 um
      inside
east  cells 0.96 um and NWell 0.72 um inside             1.08 um
north NWell 31.68 um and the TopMetal1 rail 1.5 um       no bound from wells
      inside, Metal4 pins at the edge
south NWell 30.24 um and the TopMetal1 rail 1.5 um       no bound from wells
      inside, Metal4 pins at the edge
===== ================================================== =====================

The chip must not route on Metal1 to TopMetal1 over the block (section 10).
Its TopMetal2 is free over the block but for the twelve supply taps, each
20 x 10.5 um, which are the block's only TopMetal2 shapes and the abstract's
supply pins (section 8). The abstract holds no TopMetal2 obstruction.

3. Pins
=======

The block has 321 signal pins and two supply pins (VDD, VSS). Every signal
pin is 0.72 um deep and 0.2 um wide. West-edge pins stand 0.84 um apart on
Metal3. On Metal4 the north pins stand about 10.3 um apart and the south pins
about 11.9 um. The table gives the pins by interface, from the pin placement
script and the abstract.

============== ======================================== ===== ======= ===================
Interface      Pins                                     Edge  Layer   Span (um)
============== ======================================== ===== ======= ===================
samples        smp_valid[2:0], smp_chan[14:0],          north Metal4  x 2158.94 to 3324.10
               smp_i[47:0], smp_q[47:0]
status vector  dmd_unlocked[31:0]                       south Metal4  x 2160.38 to 2528.26
hand-off       res_ready, res_valid, res_last,          south Metal4  x 2540.06 to 3322.66
               res_data[63:0]
AHB-Lite, in   ahb_hsel, ahb_haddr[11:0],               west  Metal3  y 124.64 to 190.36
               ahb_htrans[1:0], ahb_hwrite,
               ahb_hsize[2:0], ahb_hwdata[31:0],
               ahb_hready
clocks, resets clk, hclk, rst_n, hresetn                west  Metal3  y 191.00 to 193.72
test           scan_en, test_mode, scan_in[7:0],        west  Metal3  y 1160.36 to 1174.84
               scan_out[7:0]
AHB-Lite, out  ahb_hrdata[31:0], ahb_hresp,             west  Metal3  y 1175.48 to 1218.52
               ahb_hreadyout
============== ======================================== ===== ======= ===================

The west-edge pins lie inside the height of the partitions' SRAM strips,
where the block's corridors carry them over u_part0 and u_part1. Their
exact places follow the partitions' Metal5 straps and change when the
partition's abstract changes, so the chip must take them from the LEF of the
hand-off. The LEF gives each pin's antenna areas for the chip's antenna
check.

The abstract's only supply pins are the six TopMetal2 taps of each rail.
The chip must connect the supplies there, since the block's drop figures are
for that feed.

4. Clocks and modes
===================

clk and hclk are asynchronous. Every port but rst_n, scan_en and test_mode
is timed to one clock (section 6), and all crossings between the two domains
lie inside the block, through two-flop synchronizers and four-phase
handshakes (the specification, section 6.4). The table gives the clocks in each mode.

===== ===================== ================= ==========================
Clock Mode func             Mode shift        Domain
===== ===================== ================= ==========================
clk   7.773 ns (128.65 MHz) 40.0 ns (25 MHz)  everything but the
                                              AHB-Lite slave
hclk  10.0 ns (100 MHz)     40.0 ns, in phase AHB-Lite slave and
                            with clk          register file
===== ===================== ================= ==========================

In mode func scan_en and test_mode must be 0. In mode shift scan_en and
test_mode are 1, rst_n and hresetn are held at 1, and both clock ports come
from one tester timing in phase. The shift constraints time the two clocks
together, because the chains hop between the clk and hclk trees, and they
take the two ports as exactly in phase. The chip must therefore bring both
from one source through matched paths. How much skew between the ports the
hops tolerate was not measured.

The table gives the mean clock arrival at the port registers, from the
sign-off command's clock check at each corner (ns). The timing model's arcs
include it.

===== ====== ======= ======
Clock slow   typical fast
===== ====== ======= ======
clk   2.656  1.716   1.181
hclk  1.384  0.916   0.644
===== ====== ======= ======

5. Resets
=========

Each domain has its own active-low reset, and a reset of one domain alone
is defined in the specification, section 2.3. No order of release is
required between them. The engine starts no lane until software has
committed a configuration after hresetn and set CTRL.ENABLE (the interface
document, section 3). The table gives what each reset needs from the chip.

======= ============================ ============================ ==================
Reset   Assertion                    Release                      Tested pulse
======= ============================ ============================ ==================
rst_n   asynchronous, with or        at any time, synchronized    10 clk cycles
        without clk. res_valid falls inside over two clk edges,
        at once and samples are      after which each partition
        dropped.                     leaves reset and is ready 4
                                     cycles later
hresetn may be asynchronous.         synchronously to hclk, in    3 hclk cycles
        ahb_hreadyout is 1 and       the AHB input budget. A
        ahb_hresp OKAY meanwhile.    transfer is taken in the
                                     first cycle after release.
======= ============================ ============================ ==================

rst_n has a bound of one clk period (7.773 ns) from the port to the reset
synchronizer and no hold check. test_mode bypasses the synchronizer, so in
mode shift rst_n reaches the registers directly. The table gives the shortest
pulses that the testbench applies, and shorter ones were not tested.

6. Port budgets
===============

The budgets are the specification's, and every one counts from the mean
clock arrival at the block's port registers. An input delay is the time that
the chip takes before the pin, and an output delay the time that it keeps
after the pin. They hold for inputs driven as by an sg13g2_buf_2 and outputs
loaded with 20 fF. The table gives them for mode func, with the minimum
delay 0 in every row.

======================== ======= ============ ============= ==================
Ports                    Clock   Input delay  Output delay  Source
======================== ======= ============ ============= ==================
smp_*                    clk     45%, 3.498   n/a           specification
dmd_unlocked             clk     50%, 3.887   n/a           specification
res_ready, res_valid,    clk     50%, 3.887   50%, 3.887    specification
res_last, res_data
ahb_*                    hclk    50%, 5.000   50%, 5.000    specification
hresetn                  hclk    50%, 5.000   n/a           recovery, removal
scan_in, scan_out        clk     50%, 3.887   50%, 3.887    held in mode func
rst_n                    clk     7.773 ns     n/a           bound to the reset
                                 (one period)               synchronizer
======================== ======= ============ ============= ==================

In mode shift every port is budgeted at 50% of 40 ns (20 ns) against its own
clock. The sign-off command measured the skew of the port registers at
0.083 ns (clk) and 0.047 ns (hclk) at the slow corner, against 0.5 ns.

7. Timing model
===============

The timing model is one Liberty file a corner, written from the routed
block with its extracted parasitics by ``flow/scripts/write_views.tcl``, one
corner a session, so that each view keeps its own corner's clock-to-output.
It is written from the functional constraints without their driving cells,
since the clock port's would otherwise enter every arc. The clocks' source
latency is 0, so the arcs hold the block's own clock tree and the chip adds
its own latency. The table gives the corners.

====================== ================ ================ ==========================
View                   Cells            SRAMs            Parasitics
====================== ================ ================ ==========================
hydrangea_acq_slow.lib slow_1p08V_125C  slow_1p08V_125C  nominal extraction, 1.12
                                                         times the capacitance
hydrangea_acq_typ.lib  typ_1p20V_25C    typ_1p20V_25C    nominal extraction
hydrangea_acq_fast.lib fast_1p32V_m40C  fast_1p32V_m55C  nominal extraction, 0.88
                                                         times the capacitance
====================== ================ ================ ==========================

Each view takes the partition's own view of the same corner. The model
leaves out:

* paths inside the block, which sign-off times
* mode shift, since it is written from the functional constraints alone (the
  chip times the scan ports from ``hydrangea_acq.shift.sdc``)
* arcs of scan_en and test_mode, which mode func holds at 0
* path exceptions with -through or -to, which the writer drops, so the model
  can be tighter than the block
* power, for which the power report gives the figures

No check compares the model with a flat run of the routed block.

8. Supply
=========

Each rail enters at six TopMetal2 taps, three on each long edge at one
sixth, one half and five sixths of the length. Every tap is 20 x 10.5 um and
lies over the top's TopMetal1 rail of its net, VDD outside on the north edge
and VSS outside on the south edge. The table gives the taps, from the
abstract and ``flow/scripts/hydrangea_acq_rails.tcl``.

==== ===== ====================================== ==================
Rail Edge  x range of the three taps (um)         y range (um)
==== ===== ====================================== ==================
VDD  north 897.2-917.2, 2711.6-2731.6, 4526-4546  1348.8 to 1359.3
VSS  north 897.2-917.2, 2711.6-2731.6, 4526-4546  1336.3 to 1346.8
VSS  south 897.2-917.2, 2711.6-2731.6, 4526-4546  1.5 to 12.0
VDD  south 897.2-917.2, 2711.6-2731.6, 4526-4546  14.0 to 24.5
==== ===== ====================================== ==================

The current of a rail is the block's power over 1.20 V, and both rails carry
it. The power report (sections 2 to 4) gives the power of each reading,
which the table turns into current. The largest reading should size the
chip's supply to the taps.

=========================================== ========= =========== ===========
Full-load power                             mW        mA per rail mA at 1.25x
=========================================== ========= =========== ===========
power check, cells and SRAMs as reported    135.769   113.1       141.4
power check, with the SRAM access count     138.911   115.8       144.7
(estimate)
sign-off command, top                       172.395   143.7       179.6
sign-off command, with the SRAM access      175.440   146.2       182.8
count in place of its SRAM figure
(estimate, release 1.1's layout)
=========================================== ========= =========== ===========

The sign-off command's reading counts each flop's clock-pin energy about
twice (the power report, section 4), so the power check's reading is the
nearer one and the sign-off command's a margin above it. At idle the block
draws 9.119 mW and at partial load 41.742 mW by the power check.

The block takes up to 1.25% of the supply at the top, from the taps to the
partition pins, and 0.35% in a partition, 1.6% at full load or 2% at 1.25
times full load. The measured use on the worst rail is 1.335% at full load
and 1.668% at 1.25 times by the project's IR check (VSS, with the SRAMs'
counted access power), and 1.171% and 1.464% by the sign-off command (VDD,
on its own reading), as the power report, section 5, gives. These figures
take all six taps of a rail as one ideal source. The chip's drop from its
supply to the taps adds to them, and the taps of one rail must be held at
the same voltage, since unequal taps were not analysed.

9. Test
=======

The block has full scan with eight chains between scan_in[k] and
scan_out[k]. Chain k runs through the top's segment k and then segment
k mod 2 of partition k div 2. A lockup latch stands in front of each
partition's scan input, and in chains 0 and 1 a second one where the chain
passes from the clk flops to the hclk flops. The table gives the chains,
from the chain lists of the routed layouts and the project's scan flush of
the routed netlists, which shifts a pattern through every chain in exactly
its length.

===== ================= ========== ====================== ==============
Chain Top flops         Partition  Partition flops        Shift length
===== ================= ========== ====================== ==============
0     197 clk, 450 hclk u_part0    2,398 (segment 0)      3,045
1     197 clk, 450 hclk u_part0    2,397 (segment 1)      3,044
2     651 clk           u_part1    2,398                  3,049
3     647 clk           u_part1    2,397                  3,044
4     647 clk           u_part2    2,398                  3,045
5     647 clk           u_part2    2,397                  3,044
6     651 clk           u_part3    2,398                  3,049
7     646 clk           u_part3    2,397                  3,043
===== ================= ========== ====================== ==============

The test pins are scan_en (shift enable of every scan flop and test enable
of every clock gate), test_mode (bypass of the reset synchronizers and the
partitions' reset registers), scan_in[7:0] and scan_out[7:0]. Each
partition's reset register is kept out of the chains. The hand-off gives
every chain's elements in shift order in ``scan_chains.txt``.

10. Layers
==========

Signals route on Metal2 to TopMetal1 at the top and on Metal2 to Metal5 in
the partitions, and Metal1 holds the cells' own wiring and rails. TopMetal2
carries only the supply taps. The table gives each layer's use.

========== ========================================== ======================
Layer      Use in the block                           Left to the chip
========== ========================================== ======================
Metal1     cell rails and cell wiring                 nothing over the block
Metal2     signals                                    nothing over the block
Metal3     signals, west-edge pins                    nothing over the block
Metal4     signals, north and south pins, supply      nothing over the block
           pairs of the west strip and channels,
           SRAM supply pins
Metal5     signals, the top's corridors over the      nothing over the block
           partitions, supply straps and bridges
TopMetal1  top's signals, supply stripes and edge     nothing over the block
           rails
TopMetal2  six supply taps per rail                   all but the tap sites
========== ========================================== ======================

The abstract obstructs Metal1 to TopMetal1 shape by shape, and its gaps are
not kept for the chip's wires.

11. Views
=========

``make eco-handoff`` gathers release 1.2's views, one folder a level under
``build/flow/handoff_1_2``: the ECO'd top's, and the partition's from
release 1.1's layout. ``make handoff`` gathers release 1.1's under
``build/flow/handoff``. Each builds the views, the chain lists and the check
of the GDS's cells first, if they are out of date. The table gives the files
of ``hydrangea_acq``, and the partition's folder holds the same files.

=============================== ==============================================
File                            Content
=============================== ==============================================
hydrangea_acq.gds               merged GDS, single top cell hydrangea_acq,
                                with the partition and SRAM layouts
hydrangea_acq.lef               abstract
hydrangea_acq.v                 routed netlist
hydrangea_acq_CORNER.lib        timing model, slow, typ and fast
hydrangea_acq_CORNER.spef       parasitics, slow, typ and fast
hydrangea_acq.func.sdc,         constraints by mode
hydrangea_acq.shift.sdc
scan_chains.txt                 chain elements in shift order
=============================== ==============================================

The constraints of each mode are written by the timer from the routed
block, with every budget's reference spelled out as the clock pin of the
port register that the sign-off command's helper ``at_mean_arrival`` picks
for the mean arrival at the port registers. They source nothing, so a chip flow reads them as they are.
The release run's ``make signoff`` gathered the hand-off folder from the
final layouts.

12. Sign-off state
==================

Both levels are signed off. The table gives the whole runs on the final
layouts, each with ``--record``, and the release run, whose run record gives
its verdict lines and time.

============== ==================================== ============= ==========
Level          Run                                  Verdict       Open
============== ==================================== ============= ==========
acq_partition  layouts of 28e2542, ``--record``     SIGNOFF PASS  none
hydrangea_acq  ECO'd layout of 721f0a9 under the    SIGNOFF PASS  none
               ECO's configuration, ``--record``
both           release 1.2, commit 30cf8d5          SIGNOFF PASS  none
               (``make signoff`` with ``--release``
               from a clean clone)
both           release 1.1, commit a7bcdf5          SIGNOFF PASS  none
both           release 1.0, commit f95d722          SIGNOFF PASS  none
============== ==================================== ============= ==========

Setup is +0.269 ns and hold +0.083 ns at the top, +0.382 ns and +0.046 ns in
the partition, and the project's flat timing across the hierarchy gives
+0.257 ns (setup, slow corner) and +0.068 ns (hold, fast corner). The top's
DRC takes each partition as a black box; the project's run of the kit's
NWell rules on the whole merged GDS finds no marker either.

The following were not checked:

* the kit's extra DRC rules at the top, which the sign-off command leaves out
  above 10,000 cells, and metal density at both levels
* current density in the supply grid
* crossings in mode shift, and glitch power
* the Liberty views against a flat timing run of the routed block
* the chip-level keep-out of section 2, which no chip layout has tried
* the skew between the clk and hclk ports that mode shift tolerates

13. Spare cells
===============

Both levels carry spare cells for fixes of control logic in metal alone
(section 14 of the specification). A group holds two each of sg13g2_nand2_1,
sg13g2_nor2_1 and sg13g2_inv_1, one each of sg13g2_a21oi_1, sg13g2_o21ai_1,
sg13g2_mux2_1 and sg13g2_buf_2, and one sg13g2_sdfrbpq_1 scan flop with
reset. Its inputs are tied low through sg13g2_tielo cells of at most seven
loads, the flop's clock and reset among them, and its outputs are open. The
four groups in the top's channels between partitions lack the flop, which is
wider than the channel. A fix disconnects a group's inputs from their tie
cell and wires them in Metal2 and above. The spare cells are named
spare_NN_KIND_K and their tie cells spare_NN_tie_K, and each level's hand-off
folder lists the groups in ``groups.tsv``.

Every register of a level has a group centre within 200 um, and every cell of
a group lies within 60 um of its centre. The table gives the groups by level
and region, with each centre in the level's own frame, from the release 1.3
layouts.

============== ==================== ====== ====== ==================================================
Level          Region               Groups Cells  Groups and centres (x y in um)
============== ==================== ====== ====== ==================================================
acq_partition  lane 0 (north half)  14     154    01 (448 943), 03 (566 683), 05 (151 938),
                                                  06 (739 1033), 08 (871 772), 09 (79 712),
                                                  10 (978 1008), 12 (377 1085), 14 (366 802),
                                                  17 (128 1062), 18 (610 976), 21 (783 778),
                                                  24 (707 1113), 25 (157 873)
acq_partition  lane 1 (south half)  15     165    00 (280 613), 02 (439 397), 04 (796 351),
                                                  07 (125 390), 11 (940 375), 13 (594 349),
                                                  15 (187 265), 16 (747 576), 19 (1008 675),
                                                  20 (81 491), 22 (474 407), 23 (847 243),
                                                  26 (89 242), 27 (374 390), 28 (446 597)
hydrangea_acq  u_ahb_regs           5      55     03 (2307 497), 13 (2491 391), 25 (2220 347),
                                                  26 (2242 64), 33 (2594 275)
hydrangea_acq  u_capture            9      99     02 (3172 1233), 05 (2310 1210), 09 (2613 1288),
                                                  14 (2906 1227), 20 (2175 1198), 27 (3166 1300),
                                                  31 (2261 1288), 35 (2855 1204), 36 (3039 1203)
hydrangea_acq  u_config_cdc         2      22     01 (2637 368), 18 (2581 545)
hydrangea_acq  u_context            11     121    11 (3249 802), 12 (2213 932), 15 (2213 694),
                                                  16 (3218 1042), 19 (3196 586), 22 (2859 1045),
                                                  24 (2496 1046), 29 (2250 876), 30 (2610 724),
                                                  32 (3306 1012), 34 (2984 725)
hydrangea_acq  u_converge           4      44     04 (3202 430), 06 (2895 490), 23 (3023 388),
                                                  37 (3260 53)
hydrangea_acq  u_reset_sync         1      11     38 (2170 51)
hydrangea_acq  u_scheduler          6      66     07 (2527 129), 08 (3206 138), 10 (2804 154),
                                                  17 (3010 191), 21 (3212 303), 28 (2759 58)
hydrangea_acq  u_status_cdc         1      11     00 (2297 199)
hydrangea_acq  channels of rows     6      62     39 (20 357), 40 (20 1007), 41 (1085 357),
                                                  42 (1085 1007), 43 (4398 357), 44 (4398 1007)
============== ==================== ====== ====== ==================================================

The partition's groups appear in each of its four copies, 116 groups in all,
placed in each copy's frame as section 11.2 of the specification gives. The
spare cells add no clock load and draw only leakage.

14. Errata
==========

14.1 STATUS.TRANSFER does not show a waiting commit
---------------------------------------------------

A COMMIT copies the working registers into the committed set, and a transfer
then loads that set into the engine (the specification, section 6.4).
STATUS.TRANSFER is 1 only while the transfer is in flight. It reads 0 while a
COMMIT waits to be copied or to raise its request, and STATUS has no other bit
that shows the wait. The table gives the cases, counted in hclk data phases
after the COMMIT's data phase, as the directed bench ``status-commit``
measured them on the release 1.2 RTL.

=============================== ====================== ========================
Case at the COMMIT              TRANSFER reads 0       Then
=============================== ====================== ========================
no transfer in flight           data phases 1 and 2    1 for 7 or 8 data
                                                       phases, the load in
                                                       data phase 4 or 5
a transfer in flight            2 cycles when that     1 for the COMMIT's own
                                transfer ends          transfer
COMMIT in the first cycle after data phases 1 to 8     1 from data phase 9
hresetn
=============================== ====================== ========================

A driver that writes COMMIT and polls until TRANSFER reads 0 ends at once if
its first read comes in either of the next two data phases, before its
transfer has started. A driver that waits for TRANSFER to read 1 and then 0
can end between the two transfers when a transfer was already in flight, while
the engine still runs the previous set. A configuration register written while
a COMMIT waits is taken by it. After a COMMIT in the first cycle after
hresetn, a STEP written in data phase 4 reached the engine with no COMMIT of
its own, and after a second COMMIT 2 to 6 hclk cycles behind a first, the
fields written next all did.

14.2 Workaround
---------------

Software takes a commit as loaded by the engine only after the following
steps, and writes no configuration register from the COMMIT until they end.

1. Write 1 to COMMIT.
2. Read STATUS until TRANSFER reads 0.
3. Wait at least 8 hclk cycles (80 ns) from that read.
4. Read STATUS until TRANSFER reads 0.

A waiting COMMIT shows TRANSFER = 0 for at most 8 data phases in a row, the
8 cycles after hresetn in which the slave holds every commit, and otherwise
for 2. The second 0 therefore comes after the COMMIT's own transfer, which
TRANSFER shows until the engine has loaded the set and acknowledged it. The
wait is counted in hclk cycles alone and rests on no clk cycle count, and a
load that a lane's read window holds only keeps TRANSFER at 1 for longer.
The rule assumes that hresetn stays high from the COMMIT to the last read.

The bench ran the rule with STATUS read every 1, 3 and 12 hclk cycles after a
COMMIT with no transfer in flight, with one in flight, with one whose load a
read window held, and in the first cycle after hresetn. It ended after the
engine's load every time, and the engine ran the committed set. With a wait
of 7 cycles it ended in data phase 8 after a COMMIT in the first cycle after
hresetn, before the request was raised.
