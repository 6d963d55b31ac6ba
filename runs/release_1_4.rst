.. ============================================================================
.. release_1_4.rst
.. Release 1.4: metal-only ECO of STATUS.TRANSFER
.. ============================================================================

=================================================
Release 1.4: metal-only ECO of STATUS.TRANSFER
=================================================

1. The rule
===========

Release 1.3's design review lists OB-1: STATUS.TRANSFER read 0 while a
COMMIT waited to be copied or to raise its request, so a driver that polled
it after COMMIT could end before its set reached the engine. Release 1.4
states the rule first (specification, section 6.5, and the interface
document, section 4): TRANSFER reads 1 from the data phase after a COMMIT's
until the engine has loaded the set that the COMMIT copied, with no gap, in
every case of the interface table, and the section says what it reads while
either reset alone is asserted and after it ends.

The hclk side already holds each state of a commit in a register of its own:
commit_pending_q until the copy, transfer_due_q until cfg_req rises,
cfg_req_q until the synchronized cfg_ack is seen, and cfg_ack_sync until it
falls again. Each rises at the edge at which the one before it falls, or
while it is still 1, so their OR has no gap, and the change is one of the
read path alone: STATUS.TRANSFER reads the OR of the four, and no register or
spare flop is needed (``eco/rtl_1_4.patch``, layered after release 1.2's
patch). The reference model reads TRANSFER from the same crossing state, and
its exploration fails when TRANSFER reads 0 before the engine holds the last
commit, which release 1.3's reading does.

2. Review
=========

The rule and the ECO plan were reviewed before the stage's figures were
recorded, from the specification, the interface document, the plan and the
RTL alone (design review, section 6). The review ran a cycle bench of the
hclk register file and the clk side's crossing with 17.7 million STATUS
reads under random commits, read windows and resets of either domain, with
no read of TRANSFER = 0 before the engine held the commit's set; the same
bench failed on release 1.3's RTL. It applied the plan's edits to release
1.3's routed netlist and compared the read data with release 1.4's RTL on
every address and every value of the four terms. It found no fault and four
unclear or missing statements, TR-1 to TR-4, which the specification and
the interface document now state: a commit cut by hresetn may still load
after the release (TR-1), a COMMIT in the first cycles of rst_n delays the
pull (TR-2), what ENGINE_RESET and ENGINE_CONFIGURED read after hresetn
(TR-3), and the cycles of 0 allowed when rst_n cuts a loaded transfer
(TR-4). TR-5 noted that the plan lengthens the ahb_hrdata[1] path, which
section 8 times. OB-1's row now names the fix.

3. The transfer_rule run
========================

The bench patch ``eco/tb_1_4.patch`` adds the run transfer_rule, in a
sign-off configuration of its own beside the window run's
(``signoff/hydrangea_acq_1_4_transfer.toml``), since the top bench allows
twelve runs. A driver writes a set, writes COMMIT, reads STATUS from data
phase 1 every 1, 3 or 12 hclk cycles until TRANSFER reads 0, checks that it
stays 0, and checks that the engine's next visits use that set, over many
rounds in each case: no transfer in flight, one in flight, two COMMITs one
cycle apart, a COMMIT in the first cycle after hresetn, a load held by a
read window, and the pull after rst_n. It also runs the datasheet's
workaround (section 14.2), and asserts hresetn alone and then rst_n alone
while a transfer is in flight and while a read window holds a load, with an
AHB access in the first cycle after each reset ends.

A held load is told from an unheld one by the data phase in which TRANSFER
falls: unheld transfers read 0 by data phase 13 and a held one at 21, so the
run takes a fall after data phase 16 as held. The threshold comes from these
runs and not from the specification; the first try at 24 failed, since the
held transfer had already ended at data phase 21.

The configuration plants release 1.3's read path as its fault
(``eco/faults/release_1_3_rtl.patch``). On the RTL, the run passed on
release 1.4 with 13,980 checks and 0 errors, and failed on release 1.3 with
60 errors, the first in its first round, with no transfer in flight and
STATUS read every cycle. In the release run the planted fault failed the
same way, with these first lines (each names the check that failed):

.. code-block:: text

   ERROR 993.1 ns: no transfer in flight, poll every 1: TRANSFER reads 1 in data phase 1 after the COMMIT
   ERROR 2603.1 ns: no transfer in flight, poll every 1: TRANSFER stays 0 for 160 hclk cycles after the driver ends (1 in 8 reads, the first 1 cycles after)
   ERROR 145133.1 ns: no transfer in flight, poll every 3: TRANSFER reads 1 in data phase 1 after the COMMIT
   ERROR 146743.1 ns: no transfer in flight, poll every 3: TRANSFER stays 0 for 160 hclk cycles after the driver ends (1 in 7 reads, the first 1 cycles after)

On release 1.3's RTL, TRANSFER read 0 in data phase 1, so the driver ended
at once, and TRANSFER then rose for the transfer that was still to come.

The directed bench status-commit runs on both releases: release 1.3's
outcomes on its RTL (2,639 checks), and release 1.4's rule on its RTL (20,350
checks), with a negative that runs the release 1.4 expectations on release
1.3's RTL.

4. Plan and stage
=================

``metal/plan_metal_eco.py`` simulates the synthesized tops of release 1.3
and release 1.4 on the same 131,072 random values of every register output,
input port and macro output, and compares 5,183 registers by next state and
108 outputs by value. Only ahb_hrdata[1] differs, on 21 patterns. Its new
cone reads commit_pending_q and transfer_due_q. Of the 221 cells of its
routed cone, the script found 41 nets at which the new function can be made
and 14 fixes with spare gates; the smallest takes three gates at
u_ahb_regs._0432_ (cfg_req_q OR cfg_ack_sync), whose load at the STATUS
branch of the read multiplexer moves to a new net. The edited netlist equals
the new synthesized netlist at every output and register input on 163,840
fresh patterns. The plan:

.. code-block:: text

   ahb_hrdata[1]: cut u_ahb_regs._0432_ at 1 of its loads, care set 7641 patterns; group spare_07 at (2527.2, 128.9) um, 560 um of Manhattan distance to the pins
   ahb_hrdata[1]: spare_07_inv_1_0 (sg13g2_inv_1) A=u_ahb_regs._0432_ -> metal_eco_net_1
   ahb_hrdata[1]: spare_07_nor2_1_0 (sg13g2_nor2_1) A=u_ahb_regs.commit_pending_q B=u_ahb_regs.transfer_due_q -> metal_eco_net_2
   ahb_hrdata[1]: spare_07_nand2_1_0 (sg13g2_nand2_1) A=metal_eco_net_1 B=metal_eco_net_2 -> metal_eco_net_3
   ahb_hrdata[1]: 1 loads of u_ahb_regs._0432_ move to metal_eco_net_3
   nets whose connections change: 6 (metal_eco_net_1, metal_eco_net_2, metal_eco_net_3, u_ahb_regs._0432_, u_ahb_regs.commit_pending_q, u_ahb_regs.transfer_due_q)
   tie nets freed of spare inputs: 2 (spare_07_low_0, spare_07_low_1)

Input A2 of u_ahb_regs._1312_ (sg13g2_a22oi_1) is cut from u_ahb_regs._0432_
and joined to metal_eco_net_3. The spare cells stand at 2524.80 128.52
(inv), 2530.56 124.74 (nor2) and 2528.64 124.74 (nand2) um, in group spare_07
of u_scheduler's region, 97 um from the or2 cell that drives _0432_, 106 and
117 um from the two registers and 239 um from the a22oi cell.

``metal/metal_eco.tcl`` runs on release 1.3's routed top once the rebuilt
top matches the checksums of release 1.3's release run. It makes only the
plan's connections, holds the wires of the 33,201 other nets, and routes the
eight changed and freed nets on Metal2 to Metal4:

.. code-block:: text

   metal_eco: 3 spare cells used, 6 nets change, 2 tie nets freed
   metal_eco: 33201 routed nets held, 8 nets routed
   Total wire length on LAYER Metal2 = 98 um.
   Total wire length on LAYER Metal3 = 383 um.
   Total wire length on LAYER Metal4 = 181 um.
   metal_eco: shapes of the routed nets by layer: Metal3 66 Metal2 69 Metal4 17
   metal_eco: 93771 cells, 93771 at the start; 0 moved or resized
   metal_eco: setup 0.256 -> 0.256 ns, hold 0.112 -> 0.112 ns

The eight nets took 663 um of wire, none on Metal5 or above. The stage's own
timing at the corners' capacitance did not move. The picture shows the
three spare cells (green) and the eight routed nets (yellow), from the
new-net area of the ECO'd DEF, 30 um round every pin of those nets.

.. image:: ../doc/images/hydrangea_acq_metal.png
   :width: 60%
   :alt: the three used spare cells of group spare_07 and the eight routed
         nets, among the top's u_ahb_regs and u_scheduler cells

5. What failed on the way
=========================

======================================= ==========================================
Fault                                   Cause and fix
======================================= ==========================================
partitions misplaced in the merged GDS  the merge found no abstract of the
                                        partition beside the top's DEF and
                                        placed the mirrored copies wrongly; the
                                        stage now links release 1.3's partition
                                        beside the top. The GDS check passed the
                                        bad file, and the layout was seen wrong
                                        by eye
plan search                             the plan script ran several times before
                                        it listed every net of the cone that can
                                        carry the new function; the logs of
                                        those runs were not kept
held-load threshold of 24 data phases   a held transfer ended at data phase 21;
                                        the threshold is 16, between the
                                        unheld (13) and held (21) figures
======================================= ==========================================

6. Frozen layout and goals
==========================

``signoff/hydrangea_acq_1_4.toml`` keeps ports, pins, pin order, outline,
placement, base layers and clock tree against release 1.3's top as make
rebuilds it, and the layers from Via4 up (Via4, Metal5, TopVia1, TopMetal1,
TopVia2, TopMetal2). It lists no exception. The goals come from the plan
before the stage ran: no cell added, removed, resized or moved, and at most
the plan's six changed and two freed nets rerouted.

The whole run with ``--record`` on the layouts that ``make all`` built at
commit aebd459 gave:

=============== ========= =========
Figure          Top       Goal
=============== ========= =========
cells_added     0         at most 0
cells_removed   0         at most 0
cells_resized   0         at most 0
cells_moved     0         at most 0
nets_rerouted   8         at most 8
=============== ========= =========

All 13 items of the frozen check passed with 0 changes: ports, pins, pin
order, outline, placement, base layers, clock tree, and each of the six
layers from Via4 up.

7. Changed masks
================

``make metal-masks`` compares release 1.3's and release 1.4's merged top GDS
layer by layer with a hierarchical XOR in KLayout (``metal/compare_masks.py``).
Of 39 layers, 7 differ, all within the allowed Metal1 to Metal4 and Via1 to
Via3; every front-end layer, Via4, Metal5 and both top metals are equal:

.. code-block:: text

   layer    name                      differing        own     placed  verdict
     8/0    Metal1 drawing                     9          0          9  differs, allowed
    10/0    Metal2 drawing                    62         25         37  differs, allowed
    19/0    Via1 drawing                       9          0          9  differs, allowed
    29/0    Via2 drawing                      28          0         28  differs, allowed
    30/0    Metal3 drawing                    53         16         37  differs, allowed
    49/0    Via3 drawing                       9          0          9  differs, allowed
    50/0    Metal4 drawing                    15          6          9  differs, allowed
   PASS metal-masks: 39 layers compared, 7 differ, all within Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3

"Placed" counts the shapes of via cells and wire cells placed by the top,
"own" the top's own shapes. Metal1 differs by the via cells that reach the
spare cells' pins; no Metal1 wire was drawn. The layer 235/4, which the kit's
table does not name, is accepted by its number and is equal. The check failed
on its bad input, release 1.2's top against release 1.3's, which differ in
the base layers by the spare cells.

8. Changed path
===============

The fix adds three gate stages to the STATUS branch of ahb_hrdata[1] and
loads the Q nets of commit_pending_q and transfer_due_q. The whole sign-off
run times the output with the port budget of the functional constraints (an
output delay of 5.0 ns on the 10 ns hclk period):

====================================== ============ =============================
ahb_hrdata[1], mode func               Slack (ns)   Start
====================================== ============ =============================
setup, slow corner                     +0.839       u_ahb_regs.cfg_req_q
hold, fast corner                      +0.678       u_ahb_regs.phase_read_q
====================================== ============ =============================

The worst setup start is cfg_req_q, whose term reaches the STATUS branch
through u_ahb_regs._0432_, and that net's load there is now the inverter and
then the nand2 of group spare_07. The worst output of the port is
still ahb_hrdata[25] at +0.748 ns, from the read address, and the top's
setup and hold slack are release 1.3's (+0.284 ns and +0.083 ns). The stage's
own estimate of the changed path at the corners' capacitance was +0.77 ns
(design review, TR-5). The electrical check passed on every net, the new
ones included. The timing views keep ahb_hrdata[1]'s clock-to-output of
release 1.3 to the picosecond at the slow and fast corners, since its worst
path runs from the read address and not through the spare gates.

9. Full DRC deck
================

Release 1.4's top GDS went through the kit's main, extra and density rules
in one run, ``signoff run -j 4 signoff/hydrangea_acq_1_4_deck.toml --only drc
--out build/signoff/hydrangea_acq_1_4_deck``, outside CI and the release
run, on the GDS whose checksum the hand-off gives (8c6f6dea...). The
partition's GDS is release 1.3's, whose full-deck run stands. The first try
stopped after 166 s, since it started before the partition's sign-off run
had written the report that the top's deck reads for its black box:

.. code-block:: text

   ERROR drc          2 of 3 items passed, 166 s
           error run: macro.report: there is no file build/signoff/acq_partition_1_3/report.json

Started again after the partition's run, it ended with the twelve
minimum-density items open, which ``signoff/pending`` lists for the deck
configuration, and no other marker:

.. code-block:: text

   OPEN  drc          3 of 15 items passed, 1534 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (2721.60, 680.40) in hydrangea_acq [open: ...]
           fail rule/M2Fil.h: 39 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' ...
           ...
   SIGNOFF PARTIAL hydrangea_acq_1_4_deck (not signed off): 0 passed; open: drc; not run: ...

The open items are AFil.g, M1.j to M5.j, M2Fil.h to M5Fil.h, TM1.c and
TM2.c, with the same marker counts as release 1.3's top (39, 37, 34 and 38
windows). Of the densities, only M3.j moved, from 17.98% to 17.99%
(``spare/density_table.py`` on the density report; the datasheet, section
10). The decks' own times, in seconds, as KLayout gave them:

========= ======= ====================================
Deck      Top     Note
========= ======= ====================================
front     154
back      161
wells     133
extra0-5  719 max six parts side by side (188 to 719)
density   1,280
whole run 1,534   with the copy and the hold to the
                  database
========= ======= ====================================

10. Results
===========

The table compares release 1.3 with release 1.4, from the sign-off
command's whole runs with ``--record`` and the project's own checks on the
layouts (``make -f Makefile -f scripts/own.mk metal-own-checks``).

============================== ================= =================
Figure                         Release 1.3       Release 1.4
============================== ================= =================
sign-off verdict (partition)   SIGNOFF PASS, 30  SIGNOFF PASS, 30
                                                 (release 1.3's)
sign-off verdict (top)         SIGNOFF PASS, 31  SIGNOFF PASS, 31
partition setup and hold       +0.382 / +0.046   +0.382 / +0.046
top setup (slow)               +0.284 ns         +0.284 ns
top hold (fast)                +0.083 ns         +0.083 ns
flat setup and hold            +0.256 / +0.068   +0.256 / +0.068
sign-off power, top            172.405 mW        172.405 mW
full-load cell power (own)     135.435 mW        135.435 mW
idle and partial load          6.73% and 30.75%  6.73% and 30.75%
flops behind a gate            97.97%            97.97%
top drop at full load (own)    1.116%            1.116%
both levels at 1.25 x          1.668%            1.668%
grid current density           0.295 of limit    0.295 of limit
timing views against flat      within 11.0 ps    within 11.0 ps
cells (partition, top)         33,321 / 34,013   33,321 / 34,013
standard-cell area, top        608,940 um2       608,940 um2
wire length, top               4,302,500 um      4,302,830 um
mutants (top bench alone)      26/30, 16/20      26/30, 16/20
coverage, top                  99.27% / 98.38%   99.27% / 98.38%
============================== ================= =================

The partition's figures are release 1.3's, since its run is the same
configuration on the same layout, and its recorded row in
``runs/signoff.csv`` came out unchanged. The sign-off command counts 22,616
cells in release 1.4's synthesized top against 23,572 in release 1.3's: the
same synthesis script maps the whole top again from the patched RTL, and the
plan compares the two netlists by function, not by cell. The routed netlist
keeps its cells.

11. Checks
==========

* Equivalence: the sign-off command's equiv and rtl checks pass on the
  ECO'd top against the resynthesized release 1.4 RTL, and CI proves the
  ECO'd netlist equal to it with the equivalence tool (``make
  metal-equivalence``).
* The stage's own checks: the start check against release 1.3's release-run
  checksums, the GDS and view checks, and the chains, which are release
  1.3's byte for byte; so are both modes' constraints and every file of the
  partition's hand-off.
* ``make -f Makefile -f scripts/own.mk metal-own-checks`` passed all 23
  lines of the own checks on the release 1.4 layouts with release 1.4's
  targets: power ratios, gating share (a used spare counted as logic), IR
  drop at both levels, flat timing with margins of +0.15 ns and +0.04 ns,
  reset, scan flush, floorplan figures, drawing grid, NWell rules, the trace
  comparison on release 1.2's RTL (release 1.4's STATUS reads differ by
  design), spare groups, current density, timing model, shift skew,
  status-commit on both releases' rules (2,639 and 20,350 checks) and the
  changed masks.
* ``make -f Makefile -f scripts/own.mk metal-own-negative`` saw each release 1.4 check fail on its bad input:

  .. code-block:: text

     own-negative: status-commit-1-4 failed as it should: FAIL status-commit-1-4: 19905 checks, 505 mismatches
     own-negative: metal-masks-release-1-2 failed as it should: FAIL metal-masks: layers outside Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3 differ (10): Activ drawing, GatPoly drawing, Cont drawing, pSD drawing, NWell drawing, Via4 drawing, Metal5 drawing, TopVia1 drawing, TopMetal1 drawing, prBoundary boundary
     own-negative: metal-masks-cell-moved failed as it should: FAIL metal-masks: layers outside ... differ (6): Activ drawing, GatPoly drawing, Cont drawing, pSD drawing, NWell drawing, prBoundary boundary
     own-negative: metal-masks-absent failed as it should: FAIL metal-masks: cannot read before file ...
     own-negative: metal-masks-truncated failed as it should: FAIL metal-masks: cannot read after file ...
     own-negative: spare-groups-used failed as it should: FAIL spare-groups hydrangea_acq: 8 faults

  The first runs release 1.4's expectations on release 1.3's RTL. The masks
  check compares release 1.2's top with release 1.3's, a copy of release
  1.3's top with one cell moved, a missing file and a cut file, and in the
  same target reads two good inputs as it should: release 1.3's top against
  itself (no layer differs) and a copy with a metal edit (3 layers differ,
  all allowed). The last checks the ECO'd top's spare groups without the
  plan, so that the three wired spares break the rule that a spare's inputs
  are tied and its outputs open.
* CI: ``.ci/run`` on a clean clone of 2e09a19, with an empty HOME, passed
  all 27 steps in 1,634 s, and on a clean clone of 36fe383, after the
  release run, in 1,041 s (the benches 1,039 s of it, beside the layout
  steps).

12. Release run
===============

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of c410860 beside
the lock folder ended with exit 0 in 57 minutes 38 seconds (18:54:10 to
19:51:48). It rebuilt release 1.1's partition and top, ran release 1.2's ECO
and both spare stages of release 1.3, passed every start check (52 checksums
OK, the metal-only stage's start against release 1.3's release run among
them), ran the stage, and gave the same DEF, netlist and GDS files as the
layouts that every check above read; the hand-off's ``gds.sha256``:

.. code-block:: text

   50dd10d62b6abcd7b0fe9aba6fc267bec637da5b4213b6510d020353a99e51d6  acq_partition/acq_partition.gds
   8c6f6deab8d36c3c2278437bc8596aed1b8310f0a8366916c20782369f223a2e  hydrangea_acq/hydrangea_acq.gds

Its verdict lines:

.. code-block:: text

   SIGNOFF PASS acq_partition_1_3: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hydrangea_acq_1_4: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PARTIAL hydrangea_acq_eco_window (not signed off): 5 passed; not run: ...
   SIGNOFF PARTIAL hydrangea_acq_1_4_transfer (not signed off): 5 passed; not run: ...

The lock, frozen, goals and record checks passed at both levels, and the
top's levels check read the partition's run of the same clone. The window
and transfer-rule configurations passed their lock, design, bench, gatesim
(both netlists) and fault checks, and all 23 lines of the own checks passed
on the release 1.4 layouts with release 1.4's targets. The release bars
leave the kit's extra DRC rules out above 10,000 cells; the full-deck run of
section 9 ran them on the same top GDS.

An earlier release run of ba82854, which differs from c410860 in this record
alone, was made from a clone that had no lock folder beside it. It passed
everything else (exit 0 in 59 minutes 24 seconds), but its lock checks
found no lock folder beside the clone, compared nothing and were not
applicable, so it is not the release run.
