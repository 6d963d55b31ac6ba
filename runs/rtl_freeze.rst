.. ============================================================================
.. rtl_freeze.rst
.. Gated synthesis, final outline and grids of both levels
.. ============================================================================

==========
RTL freeze
==========

1. Runs
=======

The runs below took both levels from the RTL of commit 856ff63, which is the
frozen RTL, to routed layouts on the outline that the specification now
states. Each row is one run of the flow on the commit named in its first
column, judged at global route or after routing. Slack is the flow's own
figure with parasitics extracted: setup at the slow corner, hold at the fast
one.

=================================== ========= ========= ========= ======== ==========
Run                                 Setup     Hold      Overflow  Router   Outcome
                                    (ns)      (ns)      (edges)   faults
=================================== ========= ========= ========= ======== ==========
top, gated synthesis, 5812.80 wide  n/a       n/a       5,253     n/a      global
(965ba72)                                                                  route fails
top, gated synthesis, 4 to 1        n/a       n/a       13,390    n/a      global
5352.48 x 1338.12 (965ba72)                                                route fails
partition, 4 to 1 (965ba72)         +0.062    +0.086    n/a       0        -0.147 ns
                                                                           at sign-off
partition, setup margin 0.25 ns     +0.404    +0.051    n/a       0        routed
(86b546c)
top, one scan_en root in the        +0.153    +0.052    1,657     0        routed
region (86b546c)
partition, no Metal5 straps over    +0.410    +0.071    n/a       0        IR passes
the logic band (e6a9bbc)                                                   sign-off
top on that partition (e6a9bbc)     n/a       n/a       1,695     900 to   stopped
                                                                  1,300
top, AHB read side in the north     +0.221    +0.057    1,262     0        routed
band (27a2160)
partition, 8-row bands (cfba88d)    +0.396    +0.083    3         0        routed
top, 8-row bands, 10.5 um rails     +0.059    +0.081    1,123     0        -0.191 ns
(cfba88d)                                                                  at sign-off
top, context banks on leaf clock    +0.113    +0.066    n/a       0        routed
nets, 15% capacitance margin
(a62a4c9)
top, 12.5 um rails, 0.5 um margin   +0.265    +0.056    n/a       0        -0.006 ns
(389deac)                                                                  at sign-off;
                                                                           IR 2.09%
top, setup margin 0.45 ns           n/a       n/a       n/a       900 to   stopped
(389deac, scratch build)                                          1,300
top, 10.5 um rails again (9727641)  +0.113    +0.066    1,282     0        final
=================================== ========= ========= ========= ======== ==========

2. Cause and fix
================

Clock gating at the top
-----------------------

The gating share stood at 83.31% because the top's own flops were 21.6%
gated. Synthesis keeps a multiplexer instead of a gate for every enable
behind a reset that an untimed or excepted port reaches, and rst_n reaches
every clk flop of the top through the reset synchronizer's test-mode bypass.
With rst_n and test_mode timed as clk inputs for synthesis alone, and single
bits gated as well, the top has 864 gates over 4,011 of its 5,166 registers
(232 over 1,117 before) and 22,717 cells instead of 28,192. Sign-off and
layout keep the asynchronous bound on rst_n.

Scan enable across the corridor
-------------------------------

The first top layouts on the gated netlist failed global routing, with
13,390 edges over on the 4-to-1 outline (5,253 on the first outline), at
the mouth of the corridors west of u_part1. Of the 683 cells
in the channel between u_part0 and u_part1, 330 were repair buffers, and 110
of those carried scan_en, whose tree had grown with the 864 clock gates. Each
branch of it crossed u_part1 on its own Metal5 track. The scan script now
removes synthesis's scan_en tree and puts one buffer at the top region's
west edge in front of all 6,030 top loads, and global routing finished with
1,657 edges over, all with free tracks nearby.

Corridor balance
----------------

With the whole AHB slave in the west edge's south band, the south corridor
over u_part1 carried 208 nets and the north one 165. One top run routed to
zero faults, and the next, on a slightly different partition, stalled between
900 and 1,300 Metal5 shorts and spacing faults along the south corridor.
Moving the 34 read-side AHB ports to the north band let the top route to
zero faults in the following run and in the run after the bands grew.

Partition grid
--------------

Sign-off read 1.32% (VDD) and 1.56% (VSS) of static drop in the partition
against 0.6%, worst on single rails across the whole width. Each Metal5 strap
over the logic band sat on a rail of its own net, and the grid tool replaced
that rail's stacked vias at the 14 TopMetal1 stripes with one four-column
array at the strap's middle. An estimate on the routed grid with the straps
removed gave 0.04%, and the rerouted partition passed sign-off's IR check.

Top rails and outline
---------------------

An estimate of the top's drop on the 5352.48 x 1338.12 um layout, with the
six taps of each rail as its only sources and each partition drawing its
full-load power at its pins, gave 1.44% against 1.0%, 86% of it along the
5 um TopMetal1 edge rails. Rails of 5.8 um, the widest that fit five-row
bands, gave 1.28%. The bands grow to eight rows, the rails to 10.5 um and the taps
to 20 x 10.5 um, which gave 0.88% in the same estimate. The partition core
keeps its size, so the outline grows to 5443.20 x 1360.80 um.

Context bank clocks
-------------------

On the first 8-row layout sign-off read -0.191 ns into bank 0's address pin
and -0.133 ns into bank 1's. The clock tree script had hung both banks'
clock pins on a net seven levels above the leaves, about 1.1 ns before the
registers that drive their inputs, because its driver was the nearest with
room. A context bank reads in 5.3 ns and has that time to spare, so a bank
now joins only a net that also clocks registers; the lane buffers keep the
earlier clock that their 6.7 ns read needs. Two configuration nets that the
flow had loaded just under the 300 fF limit read 324 fF at sign-off, and the
top's repairs now keep 15% of capacitance in hand.

Wider rails
-----------

Rails of 12.5 um with a 0.5 um margin, tried to bring the top's drop under
1.0%, left the Metal5 bridges 0.74 um at the partitions' stripe ends. The grid
tool placed 128 fewer vias from the bridges to TopMetal1 (PDN-0110), half the
stripe ends lost their bridge, and the IR check read 2.09% instead of 1.10%.
The rails went back to 10.5 um. A setup margin of 0.45 ns, tried on a
scratch build against that layout's -0.006 ns, filled the corridor over
u_part1 with repeaters, and detailed routing stalled between 900 and 1,300
faults; it was stopped.

Setup margin
------------

The first 4-to-1 partition routed at +0.062 ns in the flow and read
-0.147 ns at sign-off, whose slow-corner extraction has 12% more capacitance
than the flow's nominal one. Repair now keeps 0.25 ns in hand at both levels,
and the partition rerouted at +0.404 ns.

3. Sign-off runs
================

The sign-off command ran whole at the partition and, at the top, through
every check but DRC, whose decks were still running after 67 minutes when the
session ended, in modes func and shift, on the layouts of commit 9727641
(the partition's identical to that of commit cfba88d). Its lines for the
checks that did not pass are below; every other check that ran passed.

Partition, SIGNOFF OPEN::

    FAIL  mutants  fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    SIGNOFF OPEN acq_partition (not signed off): 27 passed; open: mutants

A later run of the bench, coverage, mutant and gate-level checks with the
bench's THRESHOLD check caught 25 of 30, and the bench with its power-up
change passes at the partition, gate-level runs included.

Top::

    FAIL  electrical  capacitance/func/slow_1p08V_125C: 1 pins over; worst u_config_cdc.cfg_shift[113]$_DFFE_PP_/Q 304.2 fF (at most 300)
    FAIL  slack       setup/func/slow_1p08V_125C: -0.19946 ns (at least 0), u_context.head_op_q[3]$_DFFE_PP_/Q to u_context.g_bank[3].u_sram.u_macro/A_DIN[4]; 5 of 12183 endpoints miss
    FAIL  slack       hold/shift/slow_1p08V_125C: -0.77666 ns (at least 0), u_ahb_regs.copy_shift_q[39]$_DFFE_PP_/Q to u_config_cdc.cfg_shift[39]$_DFFE_PP_/D; 252 of 12177 endpoints miss
    ERROR lvs         inside/acq_partition: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    FAIL  mutants     fail all: 83.333 % (at least 85), 25 of 30 caught

The shift-mode hold misses were functional paths from the committed
configuration copy into the clk side, which shift mode times with both
clocks in phase; the exceptions meant for them named the D pins as
through-points, which a path's end is not, and matched nothing. With the
exceptions aimed at the D pins, the slack check fails only on the setup
miss and hold is +0.051 ns at the fast corner in both modes. The top's LVS
takes the partition as clean only once the partition's run says PASS.

4. Failed or unchecked
======================

The top's DRC was not judged. The project's own checks ran on the final
layouts with the final bench; the top's IR check misses (1.099%).

The IR figures of section 2 for the top are estimates on grids rebuilt on a
routed database, with the top's own cells drawing power in proportion to
their area. The figures that stand are those of the sign-off runs and the
project's own checks on the final layouts, in the README.
