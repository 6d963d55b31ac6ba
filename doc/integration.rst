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

This is the datasheet of release 1.5. Release 1.5 mends three faults of
release 1.4's RTL, which errata 14.3 to 14.5 describe:

* each channel counts its own hand-off time-out and leaves HANDED exactly
  TIMEOUT x 4096 cycles after its entry (the specification, section 4.1)
* after hresetn the AHB slave raises no status request until its 8 settle
  cycles have passed and the synchronized acknowledge reads 0 (the
  specification, section 6.4)
* rst_n resets the capture shift copy and the engine's shift field (the
  specification, section 9.2)

Each channel's own prescaler adds 372 registers, so the top is laid out anew
rather than by an ECO. The top's own flow, floorplan and scripts run on
release 1.5's synthesized netlist around release 1.3's partition, and release
1.3's spare stage places the top's spare groups again (the specification,
section 16). The partition is release 1.3's, rebuilt byte for byte. The
function is release 1.4's but for the three mends. rst_n must stay asserted
for at least 3 clk cycles, in this release and every earlier one (section 5
and erratum 14.6). Layout figures come from
the release 1.5 layouts that ``make relayout-handoff`` builds, and sign-off
figures from the sign-off command's whole runs on them. The state of
sign-off is in section 12, and section 11 lists what chip integration
receives.

The outline is release 1.4's, and every one of the abstract's 323 pins,
the supply taps among them, has release 1.4's layer, shape and direction.
Only the pins' antenna figures differ. Every other view of the top is new,
and the partition's views are release 1.3's. The table gives what chip
integration takes again.

======================== ====================================================
View of hydrangea_acq    Release 1.5
======================== ====================================================
GDS                      new layout: every layer from Activ to TopMetal1
                         differs from release 1.4's, and TopVia2 and
                         TopMetal2, which hold only the supply taps, are
                         equal (section 11); the partition and SRAM layouts
                         inside it are release 1.3's
routed netlist           new, from release 1.5's RTL: 5,555 registers
                         against release 1.4's 5,183, and 44 spare groups
                         placed again (section 13)
timing model, SPEF       new, from the release 1.5 layouts; the same pins and
                         arcs, with new figures (section 7)
constraints by mode      new file: release 1.4's budgets and exceptions on
                         new reference pins (section 11)
scan chains              new: the same eight chains, 43 to 48 flops longer
                         at the top (section 9)
abstract (LEF)           new file: the same pins and outline, new antenna
                         figures and obstructions
acq_partition views      release 1.3's, byte for byte
======================== ====================================================

Release 1.4 corrected STATUS.TRANSFER (erratum 14.1) by a change of the metal
masks alone on release 1.3's routed top. Release 1.3, the block as it was
handed over for tape-out, added spare cells to both levels for fixes in metal
alone (section 13).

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
block's drawn shapes come to each edge, measured on the merged GDS of
release 1.5, which gives release 1.4's figures, and how far from the edge the
chip must keep its own NWell. The distance follows from the kit's NW.b1
spacing of 1.8 um between wells of different nets, which a chip-level DRC
applies when it takes the block as a black box, as the top's own sign-off
does with its partitions (section 12). Every layer of the block stays inside
its outline.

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
sign-off command's clock check of release 1.5's top at each corner (ns). The
timing model's arcs include it.

===== ====== ======= ======
Clock slow   typical fast
===== ====== ======= ======
clk   2.532  1.645   1.135
hclk  1.280  0.855   0.610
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
rst_n   asynchronous, with or        at any time, synchronized    1 clk cycle
        without clk, for at least 3  inside over two clk edges,
        clk cycles (23.3 ns).        after which each partition
        res_valid falls at once and  leaves reset and is ready 4
        samples are dropped.         cycles later
hresetn may be asynchronous, with    synchronously to hclk, in    1 hclk cycle
        no least width.              the AHB input budget. A
        ahb_hreadyout is 1 and       transfer is taken in the
        ahb_hresp OKAY meanwhile.    first cycle after release.
======= ============================ ============================ ==================

rst_n has a bound of one clk period (7.773 ns) from the port to the reset
synchronizer and no hold check. test_mode bypasses the synchronizer, so in
mode shift rst_n reaches the registers directly. The table gives the shortest
pulses that the project's benches apply: the status crossing bench pulses
rst_n for 1, 2 and 4 clk cycles and hresetn for 1, 2 and 3 hclk cycles, and
the testbench holds rst_n for 10 clk cycles. An rst_n pulse shorter than 3
clk cycles is outside the specification (section 2.3), although the bench's
pulses of 1 and 2 cycles passed.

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
0.079 ns (clk) and 0.047 ns (hclk) at the slow corner, against 0.5 ns.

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
the flat figure, whichever is larger, fails. On the release 1.5 layouts, whose
partition is release 1.3's, all 6,843 arcs of the six views lie within it.
The table gives the largest difference of each view.

============== ====== ============ ============================== ===========
Level          Corner Arcs         Largest difference (view less  Tolerance
                                   flat)
============== ====== ============ ============================== ===========
acq_partition  slow   1,030        +3.1 ps, ctx_rsp_valid setup   20 ps
acq_partition  typ    1,030        +2.3 ps, ctx_rsp_valid setup   20 ps
acq_partition  fast   1,030        +1.4 ps, ctx_rsp_valid setup   20 ps
hydrangea_acq  slow   1,251        +13.2 ps, scan_out[1]          113 ps
                                   clock-to-output
hydrangea_acq  typ    1,251        +7.0 ps, smp_chan[2] setup     20 ps
hydrangea_acq  fast   1,251        +6.5 ps, smp_chan[2] setup     20 ps
============== ====== ============ ============================== ===========

The check compares one point of each table and leaves out output
transitions, pin capacitances, design-rule limits and the clock pins' own
arcs. A view written from the constraints with their driving cells came out
byte for byte equal to the released one, since the layout tool leaves the
clock port's driving cell out of the arcs, so on release 1.3's views the
check was seen failing on a view written without the derates (678 arcs
beyond the tolerance) and on the slow view read as the typical one (1,026
arcs).

Release 1.5's arcs are not release 1.4's, since the top is a new layout. At
zero slew and a 0.02 pF load, 1,212 of the 1,251 arcs of the slow view moved
by more than 20 ps. The largest change is the setup constraint of
ahb_hwdata[24], which grew by 1.553 ns to 1.994 ns at the slow corner. The chip must time
the block again with release 1.5's views. Every port still meets its budget
of section 6 in the sign-off runs. The two releases' views were compared
once, by a script outside the repository.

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
it. The power report (sections 2 to 4) describes each reading, and the table
turns release 1.5's readings into current, from the own checks
``power-ratios`` and ``ir-drop`` and the sign-off command's whole run of the
top. The largest reading should size the chip's supply to the taps.

=========================================== ========= =========== ===========
Full-load power                             mW        mA per rail mA at 1.25x
=========================================== ========= =========== ===========
power check, cells and SRAMs as reported    136.202   113.5       141.9
power check, with the SRAM access count     139.344   116.1       145.2
(estimate)
sign-off command, top                       172.852   144.0       180.1
sign-off command, with the SRAM access      175.440   146.2       182.8
count in place of its SRAM figure
(estimate, release 1.1's layout)
=========================================== ========= =========== ===========

The sign-off command's reading counts each flop's clock-pin energy about
twice (the power report, section 4), so the power check's reading is the
nearer one and the sign-off command's a margin above it. At idle the block
draws 8.892 mW and at partial load 41.982 mW by the power check.

The block takes up to 1.25% of the supply at the top, from the taps to the
partition pins, and 0.35% in a partition, 1.6% at full load or 2% at 1.25
times full load. On release 1.5 the measured use on the worst rail is 1.335%
at full load and 1.668% at 1.25 times by the project's IR check (VSS, with
the SRAMs' counted access power), and 1.172% and 1.465% by the sign-off
command (VDD, on its own reading, the second figure scaled), as the power
report, section 5, describes. The top's own part is 1.116% by the IR check
and 1.129% by the sign-off command. These figures take all six taps of a
rail as one ideal source. The chip's drop from its supply to the taps adds
to them, and the taps of one rail must be held at the same voltage, since
unequal taps were not analysed.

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
hydrangea_acq  VDD   Metal1    0.285   2704.28, 1016.82      Metal5, 0.208
hydrangea_acq  VSS   Metal1    0.216   2636.68, 1020.60      TopVia1, 0.214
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
passes from the clk flops to the hclk flops. The table gives the chains of
release 1.5, from the chain lists of the routed layouts and the project's
scan flush of the routed netlists, which shifts a pattern through every
chain in exactly its length.

===== ================= ========== ====================== ==============
Chain Top flops         Partition  Partition flops        Shift length
===== ================= ========== ====================== ==============
0     245 clk, 450 hclk u_part0    2,398 (segment 0)      3,093
1     245 clk, 450 hclk u_part0    2,397 (segment 1)      3,092
2     695 clk           u_part1    2,398                  3,093
3     694 clk           u_part1    2,397                  3,091
4     694 clk           u_part2    2,398                  3,092
5     694 clk           u_part2    2,397                  3,091
6     694 clk           u_part3    2,398                  3,092
7     694 clk           u_part3    2,397                  3,091
===== ================= ========== ====================== ==============

The test pins are scan_en (shift enable of every scan flop and test enable
of every clock gate), test_mode (bypass of the reset synchronizers and the
partitions' reset registers), scan_in[7:0] and scan_out[7:0]. Each
partition's reset register is kept out of the chains. The hand-off gives
every chain's elements in shift order in ``scan_chains.txt``.

In mode shift the chains cross between the clk and hclk trees only through
lockup latches, which launch half a shift period before the capturing edge.
Release 1.5's top therefore tolerates skew between its clk and hclk ports of
up to 16.5 ns with clk later and 16.9 ns with hclk later at the slow corner,
and 17.9 ns and 18.2 ns at the fast corner, on top of the shift constraints'
own 1.2 ns setup and 0.05 ns hold uncertainty at the 40 ns shift period. The own
check ``shift-skew`` takes these figures from the shift mode's paths between
the two clocks on the routed layouts, and confirms each by timing again with
the later clock delayed by the figure and by 1 ps more. The binding paths are
setup checks of lockup hops: scan_lockup_1_clk to u_ahb_regs.symcount_q[25]
with clk later, and scan_lockup_1 to u_part0's out_wdata_q[46] with hclk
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
1.5 GDS (section 12), finds no marker but those of the minimum-density
rules. The table gives each, from the deck's markers by
``spare/density_table.py``: the block's density, the rule's limit and the
share that the chip's fill must add. The partition's rows come from its
release 1.3 run, on the same GDS. The global rules (.j, .c, AFil.g) are over
the level's whole outline, and the window rules (Fil.h) give the emptiest
800 x 800 um window of the level. The top's figures count the partitions'
shapes, which its deck reads as black boxes for every other rule.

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
hydrangea_acq  AFil.g    32.27%    35% min   2.73       1
hydrangea_acq  M1.j      28.14%    35% min   6.86       1
hydrangea_acq  M2.j      14.70%    35% min   20.30      1
hydrangea_acq  M3.j      18.03%    35% min   16.97      1
hydrangea_acq  M4.j      17.52%    35% min   17.48      1
hydrangea_acq  M5.j      12.82%    35% min   22.18      1
hydrangea_acq  TM1.c     16.12%    25% min   8.88       1
hydrangea_acq  TM2.c     0.03%     25% min   24.97      1
hydrangea_acq  M2Fil.h   10.04%    25% min   14.96      39
hydrangea_acq  M3Fil.h   12.84%    25% min   12.16      37
hydrangea_acq  M4Fil.h   8.96%     25% min   16.04      34
hydrangea_acq  M5Fil.h   8.01%     25% min   16.99      39
============== ========= ========= ========= ========== ========

Every maximum-density rule passes: Activ 32.3% against 55%, Metal1 to Metal5
at most 28.1% against 60%, and TopMetal1 16.1% against 70%, as the top's
deck gives them. GatPoly is 19.8% against its minimum of 15%. Against
release 1.4's top, the new layout moved no global density by more than 0.27
of a percentage point, and M5Fil.h has 39 windows below its minimum against
38.

11. Views
=========

``make relayout-handoff``, which ``make`` runs, gathers release 1.5's
hand-off, one folder a level under ``build/flow/handoff_1_5``, after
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
=============================== ==============================================

The constraints of each mode are written by the timer from the routed
block, with every budget's reference spelled out as the clock pin of the
port register that the sign-off command's helper ``at_mean_arrival`` picks
for the mean arrival at the port registers. They source nothing, so a chip
flow reads them as they are. Release 1.5's constraints hold release 1.4's
budgets and exceptions. Only the reference pins differ, and in mode shift
also the register pins that one hold exception lists by name. The hand-off
folders of earlier releases are built at their own commits, as the README
gives.

The checks below read these GDS files, whose checksums ``make
relayout-handoff`` writes to ``gds.sha256`` in the hand-off folder. Release
1.4's top GDS had the checksum
8c6f6deab8d36c3c2278437bc8596aed1b8310f0a8366916c20782369f223a2e.

============== ================================================================
GDS            SHA-256
============== ================================================================
acq_partition  50dd10d62b6abcd7b0fe9aba6fc267bec637da5b4213b6510d020353a99e51d6
hydrangea_acq  4be38bac19f61d6c83d8bab58b192135c15902e35bc7c9e5997e02a2698f7ba8
============== ================================================================

The partition's GDS is release 1.3's, and so are the SRAM layouts inside
both levels. A layer-by-layer comparison of the two releases' merged GDS
files, made once with release 1.4's comparison script
(``metal/compare_masks.py``), finds every layer of the top from Activ to
TopMetal1 changed, since the top is a new layout. TopVia2 and TopMetal2,
which hold only the supply taps, are equal. The outline and the pins do not
change. Every one of the 323 pins of the abstract has release 1.4's layer,
shape and direction, and only the pins' antenna figures differ, by one
comparison of the two abstracts (the release 1.5 run record, section 4).

The table gives what was run on the release 1.5 views and what was not.

============================== ================================================
Run                            On
============================== ================================================
sign-off command, whole        the partition under release 1.3's
                               configuration and the top under release 1.5's
                               (section 12): equivalence with the synthesized
                               netlists and the RTL, placement, routing,
                               antennas, DRC with the kit's main rules, LVS,
                               timing in both modes at three corners, power,
                               IR drop, the bench on the RTL and on the
                               netlists, coverage and mutants, with the runs
                               commit_window, transfer_rule and
                               handoff_timeout on the RTL among the top's
                               coverage and mutant runs
handoff_timeout configuration  the bench run handoff_timeout on release 1.5's
                               RTL and on its synthesized and routed
                               netlists, and with release 1.4's time-out
                               planted back, which fails it
full DRC deck                  the top's release 1.5 GDS, and the partition's
                               GDS in release 1.3, with the kit's extra and
                               density rules (section 10)
equivalence                    both routed netlists against their RTL, the
                               top's against release 1.5's patched RTL
own checks                     power ratios, gating share, IR drop, flat
                               timing, four-state reset through result
                               frames, scan flush, floorplan figures, drawing
                               grid, NWell rules on the merged GDS, trace
                               comparison (on release 1.2's RTL), spare
                               groups, current density, timing model, shift
                               skew, STATUS after COMMIT (release 1.2's RTL,
                               and release 1.4's rule on release 1.5's RTL),
                               status crossing across short resets
not run                        a chip-level timing or DRC run with the block
                               placed; the kit's run_lvs.py on the merged
                               GDS (the sign-off command's LVS reads it); AC
                               and peak current limits; glitch power
============================== ================================================

12. Sign-off state
==================

Both levels are signed off in release 1.5: the partition under release
1.3's configuration and the top under release 1.5's. The table gives the
whole runs on the release 1.5 layouts of section 11, each with
``--record``, the handoff_timeout configuration's run, the top's full-deck
DRC run, and each release's release run, whose run records give their
verdict lines and times.

============== ==================================== ============= ============
Level          Run                                  Verdict       Open
============== ==================================== ============= ============
acq_partition  release 1.3 configuration on the     SIGNOFF PASS, none
               partition rebuilt for release 1.5,   30 passed
               ``--record``
hydrangea_acq  release 1.5 configuration,           SIGNOFF PASS, none
               ``--record``                         30 passed
hydrangea_acq  handoff_timeout configuration,       5 of 5 passed the other
               lock, design, bench, gatesim and                   checks, not
               faults (``--only``)                                asked for
hydrangea_acq  release 1.5 full deck, ``--only      drc open      minimum
               drc``                                              density
both           release 1.5, commit 9cce895          SIGNOFF PASS  minimum
               (``make signoff`` with ``--release``               density,
               from a clean clone)                                full deck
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

The whole runs ended ``SIGNOFF PASS acq_partition_1_3: 30 passed; not
applicable: rebuilt, levels, faults, record`` and ``SIGNOFF PASS
hydrangea_acq_1_5: 30 passed; not applicable: frozen, rebuilt, faults,
record``. No figure of this datasheet comes from release 1.5's release run, which
rebuilt the same GDS files and ended SIGNOFF PASS at both levels (31 checks
passed each) in 73 minutes 46 seconds. The partition's own full-deck run is release 1.3's, on the same GDS.
The top's release 1.5 full-deck run ends with drc open on the twelve
minimum-density rules alone, as section 10 gives. The top's release 1.5 configuration freezes nothing, since the top is
laid out anew, and its goals were met: 48.41 cycles a lane symbol (at most
50), and the die area and aspect ratio of the outline. The handoff_timeout
configuration passed the bench run on release 1.5's RTL and on its
synthesized and routed netlists from four start states each, and the
planted release 1.4 time-out failed it, as it must.

Setup is +0.252 ns and hold +0.083 ns at the top, +0.382 ns and +0.046 ns
in the partition, and the project's flat timing across the hierarchy gives
+0.284 ns (setup, slow corner) and +0.068 ns (hold, fast corner). The
tightest port budgets keep +0.508 ns of setup slack at ahb_hrdata[1] (slow
corner) and +0.158 ns of hold at res_data[60] (fast corner). The top's DRC
takes each partition as a black box. The partition's own runs check it, and
the project's run of the kit's NWell rules on the whole merged GDS finds no
marker either. The whole runs leave the kit's extra DRC rules out above
10,000 cells, and the full-deck run ran them on the same top GDS.

The following were not checked:

* crossings in mode shift beyond the skew of section 9, and glitch power
* the chip-level keep-out of section 2, which no chip layout has tried
* AC and peak current limits of the grids, and current density on signal
  nets
* the runs commit_window and transfer_rule on release 1.5's netlists, which
  run on its RTL alone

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
a group lies within 60 um of its centre. Release 1.5's top has 44 groups,
38 among its registers and 6 in the channels of rows, with 480 spare cells
(1.40% of its 34,241 logic cells) and 172 tie cells. Its worst register lies
191.6 um from a group centre and its largest spread is 50.8 um, by the own
check ``spare-groups``. The partition's 29 groups, with 319 spare cells
(1.01% of 31,734) and 116 tie cells, are release 1.3's, with 194.6 um and
32.8 um. The picture shows the partition in its own frame, with its groups
marked.

.. image:: images/acq_partition_spares.png
   :width: 60%
   :alt: the partition with its 29 spare groups marked among the lane logic,
         the lane-buffer SRAMs along the north and south edges

The table gives the groups by level and region, with each centre in the
level's own frame, from the release 1.5 layouts by ``spare/group_table.py``
on each level's ``groups.tsv``.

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
hydrangea_acq  u_ahb_regs           5      55     00 (2527 394), 12 (2228 362), 21 (2249 84),
                                                  24 (2445 382), 35 (2598 370)
hydrangea_acq  u_capture            5      55     07 (2567 1264), 09 (2927 1299), 23 (3205 1313),
                                                  26 (2714 1280), 29 (2352 1298)
hydrangea_acq  u_config_cdc         1      11     36 (2544 516)
hydrangea_acq  u_context            12     132    03 (3195 1189), 08 (2233 862), 11 (3222 755),
                                                  16 (3233 1012), 18 (2254 693), 19 (2777 1049),
                                                  22 (2165 1164), 25 (2404 1024), 27 (3273 759),
                                                  28 (2575 727), 30 (3127 1021), 33 (2833 708)
hydrangea_acq  u_converge           5      55     04 (2818 465), 14 (2650 395), 15 (3297 431),
                                                  17 (3096 540), 20 (3173 73)
hydrangea_acq  u_reset_sync         1      11     37 (2175 45)
hydrangea_acq  u_scheduler          8      88     01 (2279 173), 05 (2529 116), 06 (3178 162),
                                                  10 (2967 224), 13 (2858 74), 31 (3010 372),
                                                  32 (2640 136), 34 (3318 360)
hydrangea_acq  u_status_cdc         1      11     02 (2262 509)
hydrangea_acq  channels of rows     6      62     38 (18 355), 39 (19 1007), 40 (1085 357),
                                                  41 (1085 1007), 42 (4398 357), 43 (4398 1007)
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
after COMMIT until it reads 0 ends only after the load. Release 1.5 keeps
the rule. The bench run transfer_rule checks it on release 1.4's RTL, its
synthesized netlist and the ECO'd netlist, and on release 1.5's RTL, and
fails on release 1.3's RTL. What follows describes releases 1.0 to 1.3.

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
It stays correct on releases 1.4 and 1.5, where the first read of 0 already
comes after the load, and the bench run transfer_rule runs it there.

The bench ran the rule with STATUS read every 1, 3 and 12 hclk cycles after a
COMMIT with no transfer in flight, with one in flight, with one whose load a
read window held, and in the first cycle after hresetn. It ended after the
engine's load every time, and the engine ran the committed set. With a wait
of 7 cycles it ended in data phase 8 after a COMMIT in the first cycle after
hresetn, before the request was raised.

14.3 Hand-off time-out ends early
---------------------------------

Releases 1.0 to 1.4. Fixed in release 1.5, in which each channel has its
own prescaler and leaves HANDED exactly TIMEOUT x 4096 cycles after its
entry (the specification, section 4.1).

In releases 1.0 to 1.4 every channel counts its time-out in ticks of one
12-bit prescaler, which runs while any channel is HANDED and restarts from 0
when none is. A channel that enters HANDED alone leaves it TIMEOUT x 4096 + 1
cycles after its entry. A channel that enters while another is HANDED takes
its first tick when the running prescaler next wraps, and leaves between
(TIMEOUT - 1) x 4096 + 2 and TIMEOUT x 4096 + 1 cycles after its entry, up
to 4,095 cycles before a channel handed off alone. TIMEOUT 0 ends HANDED
after one cycle in every release. A channel that leaves early goes back to
FRESH and is acquired again while the demodulator may still be locking on
the taps handed to it.
On release 1.4's RTL the bench run handoff_timeout saw a channel leave
HANDED 5,003 cycles after its entry with TIMEOUT 2, and another 2,115 cycles
after with TIMEOUT 1.

Software cannot stretch a time-out beyond its count, but a driver that needs
a hold-off of N x 4096 cycles can set TIMEOUT to N + 1, for N up to 254.
Every channel then stays in HANDED for at least N x 4096 + 2 cycles and at
most (N + 1) x 4096 + 1, which is up to 4,097 cycles (31.8 us) longer than
it asked for. The bounds follow from the scheduler's RTL, which counts the
time-out this way in every release from 1.0 to 1.4. They were also run once
on release 1.4's RTL, outside the project's checks. The run handoff_timeout,
with TIMEOUT set to 3 and then 2, held to hold-offs of 8,192 and 4,096
cycles and with its upper bound raised by 4,097 cycles, ended with 0 errors.
The channel handed off second read FRESH first 9,102 and 6,209 cycles after
its entry, and the one handed off first 12,296 and 8,199 cycles after.

14.4 Status registers after a short hresetn pulse
-------------------------------------------------

Releases 1.0 to 1.4. Fixed in release 1.5, in which the AHB slave raises no
status request after hresetn until its 8 settle cycles have passed and the
synchronized acknowledge reads 0 (the specification, section 6.4).

In releases 1.0 to 1.4 hresetn clears the slave's status request and its
synchronizer of the acknowledge, and the slave raises a new request in the
first cycle after the release. The clk side drops the acknowledge of the cut
request only at its third clk edge after the request falls. After a pulse
too short for that, the slave takes the old acknowledge and copies the
snapshot while the clk side loads it again, so SYMCOUNT, CHSTATE, FRAMES and
STATUS.ENGINE_CONFIGURED can read a snapshot copied during its load. The
handshake can then stay out of step, with every later copy taking the
acknowledge of the request before it (the release 1.5 run record, section
2). On release 1.4's RTL the status crossing bench of the own check
status-reset found 7,829 copies that took an old acknowledge, after 2,607 of
its 8,000 one-cycle hresetn pulses. Of those copies, 2,793 came less than a
clk period after a load, the closest 0.641 ns after it. The bench found no
failure after its 8,000 pulses each of 2 and 3 hclk cycles.

Software has no workaround. A read cannot tell a copy taken during a load,
and no wait after the pulse helps, since the handshake can stay out of step.

Chip integration avoids the fault by holding hresetn asserted for at least 3
hclk cycles (30 ns) while clk runs at its rated period. The clk side drops
the acknowledge at its third clk edge after the assertion, or its fourth if
the synchronizer takes a cycle more to resolve, so within 31.1 ns. The slave
first samples the acknowledge one hclk cycle after the release, at least
40 ns after the assertion, so its new request meets an idle clk side and
each copy takes the acknowledge of its own request. This follows from
release 1.4's RTL, whose status crossing is release 1.0's. The bench
resolves every synchronizer in two cycles, so its passing 2-cycle pulses do
not show the margin that the third cycle gives.

14.5 Unknown res_valid and res_last in four-state simulation
------------------------------------------------------------

Releases 1.1 to 1.4. Fixed in release 1.5, in which rst_n resets the capture
shift copy and the engine's shift field (the specification, section 9.2).
Release 1.0 loads the copy from the engine's shift at every clk edge outside
a block, and the project's four-state reset check, run once on its RTL
outside the project's checks, takes 5 known frames there. Release 1.0's
netlists were not run.

The capture shift copy (u_capture.shift_q, 4 bits for each of the 32
channels) has no reset and loads only a value that differs from its own. In
a four-state simulation it starts unknown and is never loaded. The RTL then
sends no result frame with known data, and the project's four-state reset
check takes none in 32,255 cycles on release 1.4's RTL. In the netlists the
capture gate's first edges after reset also compare the copy with the
engine's shift field (u_config_cdc.cfg_shift), which no transfer has loaded
yet, and res_valid and res_last turn unknown with the first frame, at
142.72 us in the same check on release 1.4's routed netlists. Silicon is not
affected, since a register there always holds 0 or 1. The copy then either
equals the engine's shift or loads it at the first edge that the capture gate
passes, before a block can start (the specification, section 9.2).

A chip simulation of these releases must start the copy at a known value.
In the RTL it is enough to force u_capture.shift_q to 0 at time 0 and
release it before rst_n is released. In a netlist the engine's shift field
must start known as well (the registers u_capture.shift_q[0] to [127] and
u_config_cdc.cfg_shift[0] to [127]). Both can be started by holding their
cells in reset for the first nanosecond, or by the simulator's register
initialization. These were run once on release 1.4, outside the project's
checks, with the project's four-state reset check:

============================================ =================================
Start of the simulation                      Result
============================================ =================================
RTL, the copy forced to 0 for the first ns   5 known frames, 20,111 checks,
                                             as on release 1.5
routed netlists, the copy's 128 registers    res_valid and res_last unknown at
held in reset for the first ns               142.72 us, no known frame
routed netlists, the copy and the engine's   5 known frames, 20,111 checks
shift field held in reset for the first ns
routed netlists, every register at 0, and    5 known frames, 20,111 checks,
every register at random values              in each run
============================================ =================================

14.6 Least width of rst_n
-------------------------

All releases. rst_n must stay asserted for at least 3 clk cycles (23.3 ns),
as section 5 gives. A shorter pulse can end the engine reset while the hclk
side still holds a status or configuration request that the clk side had
answered before the reset, and the clk side then answers it a second time.
The next status copy takes that answer, or a held commit's copy changes 1.7
to 5.5 ns before the clk side loads it (design review, RV-1). The clk side
of the status crossing is the same in every release from 1.0 to 1.5, so the
width applies to all of them, and no release changes the RTL for it. The
status crossing bench passes rst_n pulses of 1, 2 and 4 clk cycles on
releases 1.4 and 1.5, since it resolves every synchronizer in two cycles.
The design review's models, with one extra cycle of resolution, saw the
fault with pulses shorter than about two clk cycles, and none with pulses of
16 ns or more.
