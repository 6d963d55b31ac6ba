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

This is the datasheet of release 1.4. Release 1.4 corrects STATUS.TRANSFER
(erratum 14.1, fixed in 1.4) by a change of the metal masks alone on release
1.3's routed top: three spare gates of group spare_07 are wired to OR the
STATUS branch of the read multiplexer with two registers of the hclk side,
one input of that multiplexer is moved to them, and eight nets are routed on
Metal2 to Metal4. No cell is added, removed, moved or resized, and the
partition is release 1.3's. The function is release 1.2's but for
STATUS.TRANSFER, whose rule the interface document gives in section 4 and
the specification in section 6.5. Layout figures come from the release 1.4
layouts that ``make metal-handoff`` builds, and sign-off figures from the
sign-off command's whole runs on them. The state of sign-off is in section
12, and section 11 lists what chip integration receives and which masks
change.

The pins, the outline, the supply taps, the clock tree and the placement of
both levels are release 1.3's. The table gives what chip integration takes
again.

======================== ====================================================
View of hydrangea_acq    Release 1.4
======================== ====================================================
GDS                      new: Metal1 to Metal4 and Via1 to Via3 differ from
                         release 1.3's (section 11); every other layer, Via4
                         and Metal5 up included, is equal
routed netlist           new: the same cells; three spare cells of group
                         spare_07 take new inputs, one input of
                         u_ahb_regs._1312_ is moved, two tie nets lose loads
timing model, SPEF       new, from the release 1.4 layouts; the same pins and
                         arcs, ahb_hrdata[1]'s clock-to-output unchanged
                         (section 7)
constraints by mode      release 1.3's, byte for byte
scan chains              release 1.3's, byte for byte
abstract (LEF)           new file: the same pins, Metal3 obstructions that
                         follow the new wires
acq_partition views      release 1.3's, byte for byte
======================== ====================================================

Release 1.3, the block as it was handed over for tape-out, has release 1.2's
function. It added spare cells to both levels for fixes in metal alone
(section 13), by a scripted stage on each level's released routed database:
release 1.1's partition, whose layout is that of commit cfba88d, and release
1.2's ECO'd top. Its pins, outline and supply taps are release 1.2's, and
the partition's abstract equals release 1.1's byte for byte.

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

The own check ``timing-model`` holds each view, of the top and of the
partition, against a flat timing run of the routed layouts with the views'
own boundary conditions: the same constraints and parasitics, zero slew at
every input and the clock ports, and 0.020 pF on every output. At the top the
flat run links the four partition netlists with their parasitics in place of
the partition's view. It compares every input's setup and hold constraint
and every output's clock-to-output, and a difference beyond 20 ps or 3% of
the flat figure, whichever is larger, fails. On the release 1.3 layouts all
6,843 arcs of the six views lie within it. The table gives the largest
difference of each view.

============== ====== ============ ============================== ===========
Level          Corner Arcs         Largest difference (view less  Tolerance
                                   flat)
============== ====== ============ ============================== ===========
acq_partition  slow   1,030        +3.1 ps, ctx_rsp_valid setup   20 ps
acq_partition  typ    1,030        +2.3 ps, ctx_rsp_valid setup   20 ps
acq_partition  fast   1,030        +1.4 ps, ctx_rsp_valid setup   20 ps
hydrangea_acq  slow   1,251        +11.0 ps, ahb_hrdata[19]       149 ps
                                   clock-to-output
hydrangea_acq  typ    1,251        +7.6 ps, smp_chan[3] setup     20 ps
hydrangea_acq  fast   1,251        +7.2 ps, smp_chan[3] setup     20 ps
============== ====== ============ ============================== ===========

The check compares one point of each table and leaves out output
transitions, pin capacitances, design-rule limits and the clock pins' own
arcs. A view written from the constraints with their driving cells came out
byte for byte equal to the released one, since the layout tool leaves the
clock port's driving cell out of the arcs, so the check was seen failing on a
view written without the derates (678 arcs beyond the tolerance) and on the
slow view read as the typical one (1,026 arcs).

Against release 1.2's views, the arcs at zero slew and load moved by at most
14.4 ps, on the setup constraint of smp_chan[0] and [1] at the slow corner.
One net on that path, driven by u_capture._3918_, was routed again around a
spare group and is 1 fF longer; the path keeps 3.43 ns of slack in the
views' constraints.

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
power check, cells and SRAMs as reported    135.780   113.2       141.4
power check, with the SRAM access count     138.922   115.8       144.7
(estimate)
sign-off command, top                       172.405   143.7       179.6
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

The grids' current density was checked at 1.25 times full load, with the IR
check's workload and the SRAMs' counted access power, by the own check
``current-density``. Every metal piece and via of every supply net is held
against the DC limit of its layer in the technology LEF, per um of width or
per cut, and a rail piece that cells tap along its length is judged at a
bound on its peak current, not at its mean. The table gives the worst ratio
of each level, and no layer exceeds 0.30 of its limit.

============== ===== ========= ======= ===================== ================
Level          Net   Layer     Ratio   Place (x, y in um)    Next layer
============== ===== ========= ======= ===================== ================
acq_partition  VDD   Metal1    0.182   323.36, 464.94        Metal5, 0.031
acq_partition  VSS   Metal1    0.196   293.56, 461.16        Metal5, 0.028
hydrangea_acq  VDD   Metal1    0.295   2439.68, 548.10       Metal5, 0.203
hydrangea_acq  VSS   Metal1    0.259   2523.28, 332.64       TopVia1, 0.211
============== ===== ========= ======= ===================== ================

The limits are the LEF's average DC figures, without a temperature derating
to the slow corner's 125 C, and no AC or peak limit and no signal net was
judged.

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

In mode shift the chains cross between the clk and hclk trees only through
lockup latches, which launch half a shift period before the capturing edge.
The block therefore tolerates skew between its clk and hclk ports of up to
16.6 ns with clk later and 16.9 ns with hclk later at the slow corner, and
17.9 ns and 18.2 ns at the fast corner, on top of the shift constraints' own
1.2 ns setup and 0.05 ns hold uncertainty at the 40 ns shift period. The own
check ``shift-skew`` takes these figures from the shift mode's paths between
the two clocks on the routed layouts, and confirms each by timing again with
the later clock delayed by the figure and by 1 ps more. The binding paths are
setup checks of lockup hops: scan_lockup_1_clk to u_ahb_regs.settle_q[2]
with clk later, and scan_lockup_0 to u_part0's cap_data_q[27] with hclk
later. The partition has one clock in mode shift. The spare flops are in no
chain.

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

The block carries no metal or active fill of its own, and leaves the kit's
density rules to the chip's fill. The kit's full DRC deck with its extra and
density rules, run on the partition's release 1.3 GDS and the top's release
1.4 GDS (section 12), finds no marker but those of the minimum-density rules. The table gives each, from the
deck's markers: the block's density, the rule's limit and the share that the
chip's fill must add. The global rules (.j, .c, AFil.g) are over the level's
whole outline, and the window rules (Fil.h) give the emptiest 800 x 800 um
window of the level. The top's figures count the partitions' shapes, which
its deck reads as black boxes for every other rule.

============== ========= ========= ========= ========== ========
Level          Rule      Measured  Limit     Fill adds  Markers
============== ========= ========= ========= ========== ========
acq_partition  AFil.g    32.08%    35% min   2.92       1
acq_partition  M1.j      28.23%    35% min   6.77       1
acq_partition  M2.j      14.55%    35% min   20.45      1
acq_partition  M3.j      17.61%    35% min   17.39      1
acq_partition  M4.j      16.25%    35% min   18.75      1
acq_partition  M5.j      8.72%     35% min   26.28      1
acq_partition  TM1.c     10.35%    25% min   14.65      1
acq_partition  TM2.c     0.00%     25% min   25.00      1
acq_partition  M2Fil.h   10.44%    25% min   14.56      6
acq_partition  M3Fil.h   13.82%    25% min   11.18      6
acq_partition  M4Fil.h   8.96%     25% min   16.04      6
acq_partition  M5Fil.h   7.81%     25% min   17.19      6
hydrangea_acq  AFil.g    32.12%    35% min   2.88       1
hydrangea_acq  M1.j      27.87%    35% min   7.13       1
hydrangea_acq  M2.j      14.66%    35% min   20.34      1
hydrangea_acq  M3.j      17.99%    35% min   17.01      1
hydrangea_acq  M4.j      17.44%    35% min   17.56      1
hydrangea_acq  M5.j      12.94%    35% min   22.06      1
hydrangea_acq  TM1.c     16.08%    25% min   8.92       1
hydrangea_acq  TM2.c     0.03%     25% min   24.97      1
hydrangea_acq  M2Fil.h   10.02%    25% min   14.98      39
hydrangea_acq  M3Fil.h   12.84%    25% min   12.16      37
hydrangea_acq  M4Fil.h   8.83%     25% min   16.17      34
hydrangea_acq  M5Fil.h   8.01%     25% min   16.99      38
============== ========= ========= ========= ========== ========

Every maximum-density rule passes: Activ 32.1% against 55%, Metal1 to Metal5
at most 27.9% against 60%, and TopMetal1 16.1% against 70%, as the top's
deck gives them. Of the top's figures, release 1.4's metal-only ECO moved
only M3.j, from release 1.3's 17.98% to 17.99%. GatPoly is 20.0% against its minimum of 15%.

11. Views
=========

``make metal-handoff``, which the default target runs, gathers release
1.4's hand-off, one folder a level under ``build/flow/handoff_1_4``, after
building the views, the chain lists and the GDS and view checks if they are
out of date. This is the list that chip integration receives. The partition's
folder is release 1.3's, byte for byte. Both folders hold the same files, and
the table gives those of ``hydrangea_acq``.

=============================== ==============================================
File                            Content
=============================== ==============================================
hydrangea_acq.gds               merged GDS, single top cell hydrangea_acq,
                                with the partition and SRAM layouts
hydrangea_acq.lef               abstract
hydrangea_acq.v                 routed netlist, spare and tie cells included
hydrangea_acq_CORNER.lib        timing model, slow, typ and fast
hydrangea_acq_CORNER.spef       parasitics, slow, typ and fast
hydrangea_acq.func.sdc,         constraints by mode
hydrangea_acq.shift.sdc
scan_chains.txt                 chain elements in shift order
groups.tsv                      spare groups: centre, spare and tie cells
plan.tsv                        the metal-only ECO's plan: spare cells used,
                                pins cut and joined, nets changed and freed
=============================== ==============================================

Release 1.4 changes these masks of the top against release 1.3's, by a
layer-by-layer comparison of the two merged GDS files (``make
metal-masks``); the count is of differing shapes. Every other layer of the
kit's table that either file draws is equal, among them every front-end
layer, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2. The
partition's GDS is release 1.3's.

========== ===== ====================
Mask       GDS   Differing shapes
========== ===== ====================
Metal1     8/0   9
Via1       19/0  9
Metal2     10/0  62
Via2       29/0  28
Metal3     30/0  53
Via3       49/0  9
Metal4     50/0  15
========== ===== ====================

The constraints of each mode are written by the timer from the routed
block, with every budget's reference spelled out as the clock pin of the
port register that the sign-off command's helper ``at_mean_arrival`` picks
for the mean arrival at the port registers. They source nothing, so a chip
flow reads them as they are. ``make spare-handoff``, ``make eco-handoff``
and ``make handoff`` still gather releases 1.3, 1.2 and 1.1 under
``build/flow/handoff_1_3``, ``build/flow/handoff_1_2`` and
``build/flow/handoff``.

The checks below read these GDS files, whose checksums ``make
metal-handoff`` writes to ``gds.sha256`` in the hand-off folder. Release
1.3's top GDS had the checksum
57a1e0475a9caebb1bd3a59aa892d53e2044cc31a5b7332a11e5bcf291f9594e.

============== ================================================================
GDS            SHA-256
============== ================================================================
acq_partition  50dd10d62b6abcd7b0fe9aba6fc267bec637da5b4213b6510d020353a99e51d6
hydrangea_acq  8c6f6deab8d36c3c2278437bc8596aed1b8310f0a8366916c20782369f223a2e
============== ================================================================

The table gives what was run on the release 1.4 views and what was not.

============================== ================================================
Run                            On
============================== ================================================
sign-off command, whole        the partition under release 1.3's
                               configuration and the top under release 1.4's
                               (section 12): equivalence with the synthesized
                               netlists and the RTL, frozen layout, placement,
                               routing, antennas, DRC with the kit's main
                               rules, LVS, timing in both modes at three
                               corners, power, IR drop, the bench on the RTL
                               and on the netlists, the window run and the
                               transfer_rule run
full DRC deck                  the top's release 1.4 GDS, and the partition's
                               GDS in release 1.3, with the kit's extra and
                               density rules (section 10)
equivalence                    both routed netlists against their RTL, the
                               top's ECO'd netlist against release 1.4's
                               patched RTL
own checks                     power ratios, gating share, IR drop, flat
                               timing, reset, scan flush, floorplan figures,
                               drawing grid, NWell rules on the merged GDS,
                               trace comparison (on release 1.2's RTL),
                               spare groups, current density, timing model,
                               shift skew, STATUS after COMMIT on both
                               releases' rules, changed masks
not run                        a chip-level timing or DRC run with the block
                               placed; the kit's run_lvs.py on the merged
                               GDS (the sign-off command's LVS reads it); AC
                               and peak current limits; glitch power
============================== ================================================

12. Sign-off state
==================

Both levels are signed off in release 1.4: the partition under release
1.3's configuration and the top under release 1.4's. The table gives the
whole runs on the release 1.4 layouts, each with ``--record``, the top's
full-deck DRC run, and each release's release run, whose run records give
their verdict lines and times.

============== ==================================== ============= ============
Level          Run                                  Verdict       Open
============== ==================================== ============= ============
acq_partition  release 1.3 configuration on the     SIGNOFF PASS  none
               layout that commit aebd459
               built, ``--record``
hydrangea_acq  release 1.4 configuration on the     SIGNOFF PASS  none
               layout that commit aebd459
               built, ``--record``
hydrangea_acq  release 1.4 full deck, ``--only      drc open      minimum
               drc``                                              density
both           release 1.4, commit c410860          SIGNOFF PASS  minimum
               (``make signoff`` with ``--release``               density,
               from a clean clone)                                full deck
both           release 1.3, commit b264d4e          SIGNOFF PASS  minimum
                                                                  density,
                                                                  full deck
both           release 1.2, commit 30cf8d5          SIGNOFF PASS  none
both           release 1.1, commit a7bcdf5          SIGNOFF PASS  none
both           release 1.0, commit f95d722          SIGNOFF PASS  none
============== ==================================== ============= ============

The partition's own full-deck run is release 1.3's, on the same GDS; the
top's release 1.4 run ends with drc open and the minimum-density rules
alone, as section 10 gives. The frozen table of the top's release 1.4
configuration held ports, pins, pin order, outline, placement, base layers,
clock tree and every layer from Via4 up against release 1.3's top, and its
goals were met: no cell added, removed, resized or moved, and 8 nets routed
again (at most 8).

Setup is +0.284 ns and hold +0.083 ns at the top, +0.382 ns and +0.046 ns
in the partition, and the project's flat timing across the hierarchy gives
+0.256 ns (setup, slow corner) and +0.068 ns (hold, fast corner), all as in
release 1.3. The changed output ahb_hrdata[1] keeps +0.839 ns of setup slack
in its port budget at the slow corner and +0.678 ns of hold at the fast
corner. The top's DRC takes each partition as a black box; the partition's
own runs check it, and the project's run of the kit's NWell rules on the
whole merged GDS finds no marker either. A release run leaves the kit's
extra DRC rules out above 10,000 cells; the full-deck runs above ran them on
the same GDS files.

The following were not checked:

* crossings in mode shift beyond the skew of section 9, and glitch power
* the chip-level keep-out of section 2, which no chip layout has tried
* AC and peak current limits of the grids, and current density on signal
  nets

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
a group lies within 60 um of its centre. The picture shows the partition in
its own frame, with its groups marked.

.. image:: images/acq_partition_spares.png
   :width: 60%
   :alt: the partition with its 29 spare groups marked among the lane logic,
         the lane-buffer SRAMs along the north and south edges

The table gives the groups by level and region, with each centre in the
level's own frame, from the release 1.3 layouts.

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

Releases 1.0 to 1.3. Fixed in release 1.4, in which TRANSFER reads 1 from
the data phase after a COMMIT's until the engine has loaded that commit's
set (the interface document, section 4), so a driver that polls TRANSFER
after COMMIT until it reads 0 ends only after the load. The bench run
transfer_rule checks that rule on release 1.4's RTL, its synthesized netlist
and the ECO'd netlist, and fails on release 1.3's RTL. What follows describes
releases 1.0 to 1.3.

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
It stays correct on release 1.4, where the first read of 0 already comes
after the load, and the bench run transfer_rule runs it there.

The bench ran the rule with STATUS read every 1, 3 and 12 hclk cycles after a
COMMIT with no transfer in flight, with one in flight, with one whose load a
read window held, and in the first cycle after hresetn. It ended after the
engine's load every time, and the engine ran the committed set. With a wait
of 7 cycles it ended in data phase 8 after a COMMIT in the first cycle after
hresetn, before the request was raised.
