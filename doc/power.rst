.. ============================================================================
.. power.rst
.. Power and static IR drop of Hydrangea-ACQ
.. ============================================================================

===================================
Hydrangea-ACQ power and IR drop
===================================

1. Measurement
==============

Power is measured at the typical corner (typ_1p20V_25C, 1.20 V, 25 C) on the
routed netlists of both levels, linked flat, with each level's extracted
parasitics at that corner and the clocks propagated through the trees.
Activity comes from the top-level testbench run on those netlists, and each
figure is averaged over the window that the testbench marks for its run. The
limits are those of the specification (Hydrangea-ACQ specification, section
13), which also sets the targets of release 1.1. Standard-cell power gives
the ratios, and SRAM power is reported apart. Every SRAM figure rests on the
kit's scalar Liberty energies and is an estimate.

The figures of release 1.1 come from ``make own-checks``, ``make sram-power``
and ``make power-units`` on the layouts of commit 28e2542, which the release
run rebuilt, and from the sign-off command's whole runs of both levels with
``--record`` on the same layouts. The power recovery run record gives the
runs and release 1.0's figures beside them.

Release 1.2's ECO adds 74 cells to the top's 33,291. On the ECO'd top, ``make
eco-own-checks`` measured 135.769 mW at full load (135.723 mW on release
1.1's), 9.119 mW at idle and 41.742 mW at partial load, the same ratios of
6.73% and 30.75% of cell power, 97.97% of the flops behind a gate, and the
same drops to the third decimal. The sign-off command read 172.395 mW
against 172.329 mW. The tables below keep release 1.1's figures, and the
release 1.2 record compares both.

The following table gives the three testbench runs and their windows.

========= ============================================= ======================
Run       Load                                          Window (us)
========= ============================================= ======================
workload  full load, every lane training                50.613 to 330.636
partial   two channels unlocked, both lanes of u_part1  58.301 to 291.673
idle      every channel locked                          76.073 to 200.458
========= ============================================= ======================

Glitches are not counted, since the netlist simulation has no cell delays.

2. Standard-cell power
======================

The table gives standard-cell power by level for each run (mW), from the
power-ratios check.

============== ========== ========== ==========
Level          workload   partial    idle
============== ========== ========== ==========
top            12.849     10.630     8.506
u_part0        30.613     0.157      0.152
u_part1        30.690     30.531     0.152
u_part2        30.638     0.157      0.152
u_part3        30.588     0.157      0.152
all cells      135.378    41.632     9.114
of full load   100%       30.75%     6.73%
limit                     35%        15%
target 1.1                33%        10%
============== ========== ========== ==========

Both ratios meet their limits and the targets of release 1.1. At partial
load u_part1 draws its full-load power, and the top 10.630 mW, since capture,
the context core and u_part1's port run. At idle the top draws 8.506 mW: the
clk trunk, the scheduler's channel table, the free capture registers and the
hclk domain, as the specification's section 9.4 lists. A sleeping partition
draws about 0.15 mW behind its root gate.

The next table gives the top's own cells by unit (mW, logic and clock
together), from ``make power-units``.

============================ ========== ========== ==========
Unit                         workload   partial    idle
============================ ========== ========== ==========
u_capture                    2.546      2.444      1.814
u_scheduler                  2.527      2.493      2.481
u_context                    3.277      1.426      0.034
u_converge                   0.003      0.003      0.003
u_ahb_regs and crossings     1.914      1.908      1.906
clk and hclk trunks          1.699      1.699      1.699
other                        0.883      0.657      0.569
top                          12.849     10.630     8.506
============================ ========== ========== ==========

The other row holds the port and partition interface buffers, the branches
to the partitions' clock pins, the scan lockup latches and the reset
synchronizer.

3. SRAM power
=============

3.1 Access energies
-------------------

The kit's SRAM models give the energy of a rising edge on A_CLK by the state
of A_MEN, A_WEN and A_REN. The table gives the states that the wrappers can
produce, since they drive A_WEN and A_REN as A_MEN split by the write bit.

=================================== ============ ============
A_CLK state                         512x32 (pJ)  256x64 (pJ)
=================================== ============ ============
write (A_MEN, A_WEN)                42.317       63.437
read (A_MEN, A_REN)                 36.010       49.634
A_MEN low                           0            0
=================================== ============ ============

A clock edge with A_MEN low costs nothing in the models, so an SRAM whose
clock runs while it is disabled draws only its leakage (198 nW a macro).

3.2 Measured power
------------------

The power analysis of the power check takes A_MEN, A_WEN and A_REN as
independent signals and weighs each A_CLK state by the product of the three
pins' duties. Since A_WEN and A_REN are never high without A_MEN, every
access is weighed once more by the duty of A_MEN (4.2% for a lane buffer at
full load), and the check's SRAM figure is about a tenth of the true one.

The SRAM access count (``make sram-power``) therefore counts the writes and
reads of each SRAM from the same activity, as the high time of A_WEN and
A_REN over the clock period, and multiplies them by the energies of section
3.1. It judges no limit and stands outside ``make own-checks``, but it fails
when an SRAM, one of its A_CLK, A_MEN, A_WEN or A_REN pins, or
a run's activity is missing, on a line that it cannot parse, and when A_WEN
and A_REN do not add up to A_MEN or the accesses outnumber the clock edges.
The power-ratios check holds the rule that no SRAM is enabled at idle. The
table gives both readings for each run (mW).

============================== ========== ========== ==========
Source                         workload   partial    idle
============================== ========== ========== ==========
sram-power, access count       3.481      0.948      0
power check, as reported       0.345      0.101      0.004
============================== ========== ========== ==========

The next table gives the accesses of each SRAM in the workload window
(280.02 us, 36,021 clk cycles).

============================ ========= ========= ===============
SRAM                         Writes    Reads     Power (mW)
============================ ========= ========= ===============
lane buffer 0 (8 copies)     512       1,002     0.206
lane buffer 1 (8 copies)     1,007 to  512       0.218
                             1,008
context bank (4 copies)      93.5 to   0         0.021 to 0.022
                             98
============================ ========= ========= ===============

At full load each partition's four lane buffers draw 0.849 mW, and the clock
of a lane buffer runs on 36,011 to 36,013 of the 36,021 cycles. At partial
load only u_part1's lane buffers and context banks 0 and 1 are accessed. The
buffers draw 0.209 and 0.246 mW each, and the two banks 0.019 mW each.

No SRAM is enabled at idle. The power-ratios check finds A_MEN high for 0 ps
with no edge in all 20 SRAMs, and the access count finds none. The lane
buffers' clocks stop behind the root gates, and the context banks' clocks
behind the context core gate.

The access count leaves out the energy of the SRAMs' other input pins and
their leakage (4.0 uW for the 20 macros). With it, full load comes to
138.859 mW (135.378 mW of cells and 3.481 mW of SRAM accesses). The unit
gates changed no access: the counts of release 1.1 equal release 1.0's.

4. The sign-off command's figures
=================================

The sign-off command times its own run of the top bench's workload at the
typical corner on each level's routed netlist and parasitics, over the whole
run rather than the bench's window. At the top it counts each partition with
the power of the partition's own run. The table gives its figures (mW); it
reports no partial or idle figure.

=================== ============== ============== ===========================
Part                acq_partition  hydrangea_acq  Note
=================== ============== ============== ===========================
total               39.119         172.329
partitions                         156.475        4 x 39.119
SRAMs               0.091          0.012          8 lane buffers; 4 context
                                                  banks
standard cells      39.028         15.842
clock network       7.792          8.352          part of the cells' figure
leakage             0.007          0.008          part of the cells' figure
=================== ============== ============== ===========================

Its standard-cell figures lie above the power check's, 39.03 against 30.59
to 30.69 mW in a partition and 15.84 against 12.85 mW for the top's own
cells, because its power engine counts each flop's clock-pin energy about
twice. OpenSTA adds a pin's internal-power group without a condition to the
conditional group whose state holds, and the kit's flops carry both on CLK,
D, SCD and SCE. One sg13g2_dfrbp_1 clocked at 128.65 MHz reads 8.218 uW
there and 4.112 uW in the power check's tool, and a transistor-level
simulation of the scan flop from the kit's schematic drew 19.6 fJ a cycle,
near the Liberty group counted once (21.8 fJ). On release 1.0's partition,
10.044 of the 10.108 mW difference lies in the flops' internal power, and
the rest of the gap is the window (1.5 mW), the clocks and the parasitics,
as the power recovery run record shows step by step. Both analyses leave out
glitches. The chip may size its supply from the sign-off command's reading,
which is the larger one (the integration datasheet, section 8).

5. Static IR drop
=================

The static drop is analysed with ideal sources, each level fed only where the
level above feeds it. The IR check (``make ir-drop``) feeds the top at its six
TopMetal2 taps per rail, with each partition drawing at its pins its cells'
full-load power from the power check and its lane buffers' counted access
power (section 3). It feeds the partition at both ends of each TopMetal1
stripe, where the top joins it, with the activity of u_part1 and the counted
power of its four lane buffers. Every SRAM takes its counted access power and
leakage in place of the power analysis's figure, and the check fails when the
access count, or a row of it for an SRAM of the level, is missing. Each level
is solved at full load and again at 1.25 times full load. The shares at full
load are 1.25% for the top and 0.35% for a partition, and the check holds the
sum of both levels to 2% at 1.25 times full load.

The table gives the worst drop of each rail (% of 1.20 V) on the layouts of
28e2542.

========= ==== =========== ======== =========== ========
Level     Rail IR check    x 1.25   sign-off    x 1.25
========= ==== =========== ======== =========== ========
top       VDD  1.100       1.375    1.128       1.410
top       VSS  1.116       1.395    1.117       1.396
partition VDD  0.225       0.281    0.043       0.054
partition VSS  0.219       0.273    0.046       0.058
sum       VDD  1.325       1.657    1.171       1.464
sum       VSS  1.335       1.668    1.163       1.454
limit          1.6         2.0
========= ==== =========== ======== =========== ========

In millivolts the IR check reads 13.20 (VDD) and 13.39 (VSS) at the top, at
the partition pins, and 2.70 and 2.62 in the partition. Its loads are 138.866
mW at the top and 31.540 mW in the partition at full load, of which 3.481 mW
and 0.850 mW are counted SRAM accesses. Both levels meet their shares, and
the sum meets 2% at 1.25 times full load.

The sign-off command's IR check feeds the top at the same twelve taps with
its own full-load power (172.329 mW, section 4), and the partition over its
TopMetal1 pins. Its figures are 13.5 and 13.4 mV at the top and 0.52 and
0.55 mV in the partition, and the table's 1.25 times figures are these
scaled, not runs. It feeds the partition over the whole length of its
TopMetal1 pins, which are the stripes themselves, so its partition figure
leaves out the stripes' resistance, and the partition's share is held to the
IR check's 0.225%.

6. Not measured
===============

The following were not measured:

* glitch power, and power at any corner but the typical one
* SRAM power from anything but the kit's scalar energies, and the energy of
  the SRAMs' address, data and mask pins
* current density in the grid, and differences between the six taps of a
  rail, which are taken as one ideal source
* whether a partition's stripe drop is counted at both levels when the two
  figures are added
* how the grid analysis spreads an SRAM's current between its VDD! and
  VDDARRAY! pins
