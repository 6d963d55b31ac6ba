.. ============================================================================
.. release_1_5.rst
.. Release 1.5: three RTL faults mended, top laid out anew
.. ============================================================================

========================================================
Release 1.5: three RTL faults mended, top laid out anew
========================================================

1. Faults and mends
===================

Three faults of release 1.4's RTL were found after its release. Each is
mended in ``eco/rtl_1_5.patch``, layered after release 1.2's and release
1.4's patches (design review, section 7).

============================ ================================= ===============================
Fault                        Cause                             Mend
============================ ================================= ===============================
hand-off time-out short      one 12-bit prescaler, running     a prescaler of its own for
(FX-1)                       while any channel is HANDED,      each channel, cleared in
                             gave every channel its ticks      PENDING; HANDED ends exactly
                                                               TIMEOUT x 4096 cycles after
                                                               its entry
status copy during a reload  after hresetn the slave raised    status requests wait for the
after a one-cycle hresetn    a request at once and took the    8 settle cycles that commits
(FX-2)                       acknowledge still held for the    wait, and then for the
                             cut request                       synchronized acknowledge to
                                                               read 0
res_valid and res_last       the capture shift copy had no     the capture shift copy and the
unknown in four-state        reset and loads only a changed    engine's shift field are
simulation (FX-3)            value                             reset with rst_n
============================ ================================= ===============================

The first patch reset the capture shift copy alone. The RTL's four-state
run then passed, but the netlists' did not: the capture gate passes three or
four edges just after reset, while the engine's configuration copy is still
unloaded, and the compare of the reset copy with that unknown shift made the
copy unknown again. With the first patch's routed netlist res_valid and
res_last went unknown at 142.72 us, as with release 1.4's. The engine's
shift field is now reset too, and the top was laid out again.

2. Tests
========

Each fault has a test that fails on release 1.4's RTL and passes on release
1.5's.

The bench patch ``eco/tb_1_5.patch`` adds the run handoff_timeout to the
top-level bench. Two channels are handed off some thousand cycles apart,
first with TIMEOUT 2 and then with TIMEOUT 1, with one-visit sweeps and
THRESHOLD 0xFFFF, and CHSTATE is read back to back. The run fails when
either channel leaves HANDED before TIMEOUT x 4096 cycles from its entry, or
stays more than the snapshot's age later. The bench allows twelve runs, so
the run has the sign-off configuration ``signoff/hydrangea_acq_1_5_timeout.toml``
of its own, which plants release 1.4's time-out back as its fault
(``eco/faults/release_1_4_rtl.patch``), and release 1.5's top configuration
runs it among its coverage and mutant runs. On release 1.4's RTL:

.. code-block:: text

   ERROR 206513.1 ns: time-out 2: channel 6 leaves HANDED 5003 cycles after its entry, before the time-out of 8192
   ERROR 430143.1 ns: time-out 1: channel 1 leaves HANDED 2115 cycles after its entry, before the time-out of 4096
   SUMMARY handoff_timeout: 19355 checks, 2 errors, 4 frames checked

On release 1.5's RTL each channel read HANDED until 8,196 to 8,202 cycles
(TIMEOUT 2) and 4,100 to 4,102 cycles (TIMEOUT 1) after its entry, within
the snapshot's age, with 27,453 checks and 0 errors.

The sign-off bench may not reach inside the design, and a zero-delay run
shows fault FX-2 only as event times, so its test is a directed bench of the
project's own (``tests/status_reset``, make target ``status-reset``). It
drives the whole top at the rated clock periods and pulses hresetn for 1, 2
and 3 hclk cycles and rst_n for 1, 2 and 4 clk cycles, 1,000 pulses of each
at eight clock phases, spread over a whole status handshake. It fails when
the hclk side copies the snapshot less than one clk period after a clk-side
load, or takes an acknowledge that rose before its current request:

.. code-block:: text

   PASS status-reset: 48000 pulses, 342376 copies, closest copy 20.001 ns after a load, 0 failures in 7 s
   own-negative: status-reset failed as it should: FAIL status-reset: 48000 pulses, 342883 copies, closest copy 0.641 ns after a load, 7829 failures

On release 1.4 every failure came after a one-cycle hresetn pulse. After such
a pulse the handshake can stay out of step: in a probe that waited 400
copies after one pulse, every copy took the acknowledge of the request
before it.

The project's four-state reset check (``tests/own/reset_x_tb.sv``) now runs
long enough to carry result frames: SHIFT 0x66666666 in all four registers,
one-visit sweeps, five channels unlocked, samples of every channel and a
stalled result port, about 20,000 clk cycles. It fails on an unknown control
output and unless a whole frame is taken with res_data known on every beat.
On release 1.5's RTL and routed netlists it takes 5 known frames in 20,111
checks. Release 1.4's RTL takes no whole known frame in 32,255 cycles
(``negative-reset-x-frame``), and release 1.4's netlists turn res_valid and
res_last unknown at 142.72 us.

3. Review
=========

The mends were reviewed from the specification, the interface document and
both releases' RTL alone (design review, section 7). The review found no
fault in them. It found that an rst_n pulse shorter than about two clk
cycles lets the clk side answer again a request that it had answered before
the reset, in both crossings and in release 1.4 alike (RV-1). The RTL is
unchanged for it: the specification, section 2.3, and the integration
datasheet now require rst_n to stay asserted for 3 clk cycles (23.3 ns), and
the crossing waivers of ``signoff/hydrangea_acq_1_5.toml`` rest on that width.
Two statements of section 4.1 were added or corrected (RV-2, RV-3).

4. Layout
=========

The per-channel prescalers add 372 registers, so the top was laid out anew
(specification, section 16) with its own unchanged flow, floorplan and
scripts around release 1.3's partition, in ``build/relayout``
(``relayout/relayout.mk``). The partition is release 1.3's, rebuilt byte for
byte (GDS 50dd10d6..., DEF f847114a...). Synthesis gave 25,466 cells and 5,555
registers, against 22,624 and 5,183 for release 1.4.

=================================== ========= ========= ========= ========
Run (flow figures at the stage)     Overflow  WNS (ns)  Hold (ns) DRC
=================================== ========= ========= ========= ========
first layout, global route          571       -0.272    -0.101
first layout, after the sizing ECO  n/a       +0.253    +0.115    0
final layout, global route          403       -0.798    -0.042
final layout, after the sizing ECO  n/a       +0.284    +0.114    0
final layout, after the spare stage n/a       +0.284    +0.114    0
=================================== ========= ========= ========= ========

Global routing left overflow that release 1.1's top did not have (72 tracks):
the router's congestion map puts most of it in the channel between u_part0
and u_part1, where the west-edge hclk and AHB nets turn into the top region,
and along the west edge of the top region, beside the context banks.
Detailed routing closed it with 0 violations in each run, and timing closed
in the sizing ECO, so no layout setting was changed.

.. image:: ../doc/images/hydrangea_acq_1_5_congestion.png
   :width: 100%
   :alt: global-route overflow of release 1.5's top: the channel between
         u_part0 and u_part1 and the west edge of the top region

The spare stage of release 1.3 then ran on the routed top with release 1.3's
settings. It failed twice before it placed every group:

==================================== =========================================
Failure                              Cause and fix
==================================== =========================================
spare_12_sdfrbpq_1_0 landed 60.7 um  the capture logic fills the rows under the
from its centre (limit 60)           sample pins from 1198 to 1300 um to 75 to
                                     93%, with gaps of 2 to 11 um, and the rows
                                     below are the context banks' halo; the
                                     rows above 1300 um keep gaps of 15 to
                                     49 um, so group centres in the capture
                                     band keep out of 1190 to 1265 um
no access point for                  a Metal2 wire of ahb_hwdata[1] ran over the
spare_40_inv_1_1/A (a west-strip     inverter's input; the stage blocked the
group)                               sites under held wires by each shape's
                                     lower left corner only, 181 um away. It
                                     now tests the whole shape when asked
                                     (``SPARE_WHOLE_SHAPES``), which the top's
                                     stage does; the partition's stage keeps
                                     the old test and its layout
a group's spread of 60.5 um          a first keep-out of the whole band above
                                     1230 um left centres in the dense lower
                                     rows, where a flop went 48 um off
==================================== =========================================

With the final settings the stage placed 44 groups (38 among the registers
and 6 in the channels) with 480 spare and 172 tie cells, 1.40% of the top's
34,241 logic cells. Every register lies within 191.6 um of a group centre
and every cell within 50.8 um of its group's centre.

.. image:: ../doc/images/hydrangea_acq_routed.png
   :width: 100%
   :alt: routed release 1.5 top level, west to east: u_part0, u_part1, the
         top region with the four context banks, u_part2 and u_part3

Every one of the top's 323 pins in its abstract has the layer, shape and
direction that it has in release 1.4's abstract, and the outline is the
same (5443.2 x 1360.8 um); only the pins' antenna figures differ. This was
compared once, by a script outside the repository, on the two abstracts
built in the same build folder.

5. Sign-off
===========

The whole runs with ``--record`` of ``signoff/acq_partition_1_3.toml`` and
``signoff/hydrangea_acq_1_5.toml`` ended:

.. code-block:: text

   SIGNOFF PASS acq_partition_1_3: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS hydrangea_acq_1_5: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition's csv rows came out unchanged. The top's run took 1,435 s.

The handoff_timeout configuration's run (``make relayout-timeout``) passed
lock, design, bench, gatesim (the synthesized and routed netlists, three
random starts and all ones each) and faults, with release 1.4's time-out
planted back failing the bench, in 415 s.

The table compares release 1.4 with release 1.5, from the sign-off
command's whole runs with ``--record`` and the project's own checks on the
layouts (``make -f Makefile -f scripts/own.mk relayout-own-checks``).

============================== ================= =================
Figure                         Release 1.4       Release 1.5
============================== ================= =================
sign-off verdict (partition)   SIGNOFF PASS, 30  SIGNOFF PASS, 30
                               (release 1.3's)   (release 1.3's)
sign-off verdict (top)         SIGNOFF PASS, 31  SIGNOFF PASS, 30
                               (frozen passed)   (frozen N/A)
top setup (slow)               +0.284 ns         +0.252 ns
top hold (fast)                +0.083 ns         +0.083 ns
flat setup and hold            +0.256 / +0.068   +0.284 / +0.068
synthesized cells (sign-off)   22,616            25,458
top cell area (sign-off)       608,940 um2       672,974 um2
timed endpoints                26,260            28,168
sign-off power, top            172.405 mW        172.852 mW
idle and partial load          6.73% / 30.75%    6.54% / 30.83%
flops behind a gate            97.97%            97.95%
top drop (own check)           1.116%            1.116%
top drop (sign-off)            1.128%            1.129%
grid current density, worst    0.295             0.285
timing views, largest miss     +11.0 ps          +13.2 ps
coverage, top (lines/branch)   99.27% / 98.38%   99.27% / 98.39%
mutants, top bench alone       26/30, 16/20      26/30, 16/20
cycles a lane symbol           48.41             48.41
============================== ================= =================

Every own check passed on the release 1.5 layouts with release 1.4's
targets (idle 10%, partial 33%, gating 97%, flat setup +0.15 ns and hold
+0.04 ns), and each new or changed check failed on its bad input
(``relayout-own-negative``: status-reset with 7,829 failures on release
1.4's RTL, reset-x with res_valid's reset taken out, and reset-x on
release 1.4's RTL with no known frame).

6. Full DRC deck and CI
=======================

Release 1.5's top GDS (4be38bac...) went through the kit's main, extra and
density rules in one run, ``signoff run -j 4
signoff/hydrangea_acq_1_5_deck.toml --only drc --out
build/signoff/hydrangea_acq_1_5_deck``, outside CI and the release run. It
ended with the twelve minimum-density items open that ``signoff/pending``
lists for the deck configuration, and no other marker, in 1,505 s:

.. code-block:: text

   OPEN  drc          3 of 15 items passed, 1505 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (2721.60, 680.40) in hydrangea_acq [open: ...]
           fail rule/M2Fil.h: 39 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' ...
           ...

The window counts of M2Fil.h to M5Fil.h (39, 37, 34 and 39) are release
1.4's but for Metal5, which has one more.

A clean clone of 6c672de, with an empty HOME, ran ``.ci/run``: all 19 steps
passed in 1,094 s, with the benches (both levels' coverage and mutants and
the time-out configuration's bench) taking 1,091 s beside the layout steps,
of which the top's route took 417 s.

7. Release run
==============

A clean clone of 9cce895, placed beside the lock folder, ran ``make signoff
SIGNOFF_ARGS=--release`` to exit 0 in 4,426 s (73 minutes 46 seconds). It
rebuilt release 1.3's partition (GDS 50dd10d6...) and release 1.5's top to
the same DEF and GDS as the runs above (top GDS 4be38bac...), and ended:

.. code-block:: text

   SIGNOFF PASS acq_partition_1_3: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hydrangea_acq_1_5: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PARTIAL hydrangea_acq_1_5_timeout (not signed off): 5 passed; ...

Lock, levels, goals and record passed (23 and 25 figures within 2% of
``signoff.csv``). The time-out configuration passed lock, design, bench,
gatesim and faults. All 23 own-check lines passed, the slowest being the
power ratios (2,558 s, most of it the build of the netlist bench) beside the
sign-off runs.

8. Not checked
==============

The runs commit_window and transfer_rule passed on release 1.5's RTL in the
top configuration's bench, coverage and mutant runs, but were not run on
release 1.5's netlists. The handoff_timeout run's late-side allowance of 29
clk cycles lets a channel that leaves HANDED up to about 20 cycles late
pass, and the run does not cover TIMEOUT 0 or a commit while a channel is
HANDED, which only the review's benches ran. The status crossing bench and
the review's benches run without cell delays, so metastability is a model
there. An rst_n pulse shorter than 3 clk cycles is outside the
specification and the RTL does not guard against it (RV-1). The pins were
compared with release 1.4's once, by a script that is not in the
repository.
