.. ============================================================================
.. release_1_3.rst
.. Release 1.3: spare cells and the tape-out checks
.. ============================================================================

=====================================================
Release 1.3: spare cells and the tape-out hand-off
=====================================================

1. Spare plan
=============

Both levels get groups of spare cells on their released routed databases, so
that a later fix of control logic can be made in metal alone. Section 14 of
the specification gives the plan: a group of 11 cells (two nand2_1, nor2_1
and inv_1, one a21oi_1, o21ai_1, mux2_1, buf_2 and the design's scan flop
sdfrbpq_1) with its 25 inputs tied low through four tie cells, every
register within 200 um of a group centre, and at least 1% of the level's
logic cells as spares. The 200 um come from a spare nor2_1 driving a fix's
wire to a register and back in a tenth of the clk period at the slow corner.

``spare/plan_spares.py`` chooses the centres from the registers' own places in
the routed DEF: each time the register place that brings most registers not
yet served within 190 um (10 um inside the limit for the spread of the placed
cells), then a group for any top unit without one, then groups at the
farthest register up to the planned count. The partition's west column up to
60 um from its pins takes no group, and the top gets two groups up each of
its three channels of rows. The plans:

.. code-block:: text

   plan_spares: 0               2267 registers, 14 groups
   plan_spares: 1               2267 registers, 15 groups
   plan_spares: shared           262 registers,  0 groups
   plan_spares: 28 groups cover every register, 29 among the registers, 0 in corridors
   plan_spares: u_capture        995 registers,  9 groups
   plan_spares: u_context        961 registers, 11 groups
   plan_spares: 38 groups cover every register, 39 among the registers, 6 in corridors
   plan_spares: worst register u_converge.res_data_q[12]$_DFFE_PP_ at 190.0 um from a group centre (limit 190.0 um)

At the partition the 1% bound sets the count (29 groups for 31,734 logic
cells), at the top the distance does (39 groups among the registers, 1.59%
of 30,834 logic cells). The two channels between partitions are 15.36 um of
rows, narrower than the 16.8 um flop, so their four groups have the ten gates
and three tie cells.

2. Spare stages
===============

``make spare-partition spare-top`` runs, for each level:

1. A start check of the rebuilt released database against its release's
   checksums: release 1.1's partition DEF, database, netlist, GDS, abstract
   and Liberty (``spare/acq_partition_1_1.sha256``), and release 1.2's ECO'd
   top (``spare/hydrangea_acq_1_2.sha256``, from the release run of 30cf8d5).
2. The plan from the start's DEF.
3. ``spare/spare_cells.tcl``: the groups' cells are made at their centres,
   fill comes out, sites under the lower wires of clock nets and of the
   nets at the level's pins near the centres are blocked, and the legalizer
   places the new cells with every other cell locked. Each group's inputs are
   joined to its tie cells. For the route every routed net of the start is
   made special, with its shapes copied as special wires and its own wire set
   aside, apart from signal nets with Metal1, Via1 or Metal2 over a new cell,
   which would shut its pins in. The router then routes the tie nets and the
   freed nets, every net gets its own wire back, and the router's check and
   the antenna check run on the whole layout.
4. The merged GDS, then views, chains and the GDS and view checks as for the
   released levels (``make spare-handoff``), and the partition's abstract is
   compared with release 1.1's.

The final stages' lines:

.. code-block:: text

   spare_cells: 29 groups, 319 spare cells and 116 tie cells made
   spare_cells: 32717 routed nets held, 403 over new cells left free (0 at the pins, 0 clock nets)
   spare_cells: 73262 cells with fill, 73178 at the start; 0 start cells moved or resized
   spare_cells: before setup 0.352 ns, hold 0.068 ns
   spare_cells: after  setup 0.352 ns, hold 0.068 ns
   spare: the partition's abstract equals release 1.1's
   spare_cells: 45 groups, 491 spare cells and 176 tie cells made
   spare_cells: 32380 routed nets held, 650 over new cells left free (0 at the pins, 0 clock nets)
   spare_cells: 93771 cells with fill, 93616 at the start; 0 start cells moved or resized
   spare_cells: before setup 0.257 ns, hold 0.112 ns
   spare_cells: after  setup 0.256 ns, hold 0.112 ns

Each stage takes about 30 s. Of the freed nets, the router moved 86 in the
partition and 197 at the top; no clock net and no net at a pin moved.

3. What failed on the way
=========================

The stage took these runs to reach its form. Each was stopped at its first
fault, and its cause mended before the next.

======================================= ==========================================
Fault                                   Cause and fix
======================================= ==========================================
DPL-0036, nine spare flops not placed   fill was taken out only within 12 um of
                                        each centre, leaving no 35 free sites in a
                                        row; all fill now comes out
partition abstract changed (11 pins'    the router moved 94 routed nets to make
antenna areas)                          way for the tie nets, 11 of them at the
                                        pins; set_dont_touch on nets did not hold
                                        their wires, so held nets are now made
                                        special for the route
DRT-0073, 101 spare pins without        held wires over the new cells; signal nets
access                                  with lower wire over a new cell are freed
LEF still changed at three pins         groups at the partition's west column
                                        pushed pin nets aside; the column up to
                                        60 um from the pins takes no group
DRT-0073, 10 pins under clock wires     clock nets are never freed; sites under
                                        their lower wire near the centres are
                                        blocked while the cells are placed
top: scan_enable_root moved, 13 router  the lock skipped cells marked dont_touch;
violations on scan_en                   every start cell is now locked
corridor flop placed 1,050 um away      the flop is wider than the channels'
                                        rows; those groups have the gates only
sign-off's netlist read failed          tie cells and their nets had one name;
                                        the nets are now spare_NN_low_K
frozen clock_tree: 29 changes           the spare flops count as added sinks;
                                        listed under except with the reason
======================================= ==========================================

4. Frozen layout and goals
==========================

``signoff/acq_partition_1_3.toml`` and ``signoff/hydrangea_acq_1_3.toml``
keep ports, pins, pin order, outline, placement and clock tree against the
released routed databases as make rebuilds them. The only exceptions are the
spare flops in the clock-tree comparison. The goals come from the plan before
the stage ran: cells_added is the plan's spare and tie cells, no start cell
may go or move, and nets_rerouted allows the tie nets and one moved net for
each new cell.

=============== ================= ================= =================
Figure          Partition         Top               Bound (partition,
                                                    top)
=============== ================= ================= =================
cells_added     435               667               435, 667
cells_removed   0                 0                 0, 0
cells_resized   0                 0                 none
cells_moved     0                 0                 0, 0
nets_rerouted   202               373               551, 843
=============== ================= ================= =================

5. Full DRC deck
================

Each level's release 1.3 GDS went through the kit's main, extra and density
rules in a run of its own, ``signoff run signoff/LEVEL_1_3_deck.toml --only
drc`` with its own output folder, outside CI and the release run. The runs
read the GDS files whose checksums the hand-off gives (the datasheet,
section 11). Each level ran twice on the same GDS. The first runs, before
``signoff/pending`` listed the minimum-density rules, gave these verdict
lines:

.. code-block:: text

   FAIL  drc          3 of 15 items passed, 812 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (517.20, 680.40) in acq_partition
           fail rule/M2Fil.h: 6 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' ...
           ...
   FAIL  drc          3 of 15 items passed, 1594 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (2721.60, 680.40) in hydrangea_acq
           fail rule/M2Fil.h: 39 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' ...
           note: black boxes, not checked inside: acq_partition (passed in build/signoff/acq_partition_1_3/report.json)

The twelve failing items of each level are the minimum-density rules AFil.g,
M1.j to M5.j, M2Fil.h to M5Fil.h, TM1.c and TM2.c. Every other rule of the
three decks left no marker: the main rules' front and back ends, the wells,
the six parts of the extra rules and every maximum-density rule. The block
carries no fill, so these rules are the chip's fill's to meet, and
``signoff/pending`` lists them for the two deck configurations. The second
runs, with those rows, end ``OPEN  drc  3 of 15 items passed`` in 926 s and
1,498 s, with all twelve items open. The datasheet, section 10, gives each
level's density per layer and what the fill must add. The same decks on
release 1.1's partition and release 1.2's top, before the spare stages,
found the same rules and nothing else.

The decks' own times, in seconds:

========= ========= ======= =====
Deck      Partition Top     Note
========= ========= ======= =====
front     136       164
back      145       188
wells     77        148
extra0-5  588 max   760 max six parts side by side
density   238       1,359
whole run 812, 926  1,594,  first and second run, with the copy and
                    1,498   the hold to the database
========= ========= ======= =====

6. Current density, timing model and shift skew
===============================================

The three new own checks ran on the release 1.3 layouts in ``make
spare-own-checks``, and each failed on its bad input in ``make
spare-own-negative``.

``current-density`` runs the power-grid analysis's current mode on both
supply nets of each level at 1.25 times full load (39.428 mW in a partition,
173.652 mW at the top), and holds each piece against the technology LEF's DC
limit. The worst ratios:

============== ===== ========= ======= ================== =========
Level          Net   Layer     Ratio   x, y (um)          Basis
============== ===== ========= ======= ================== =========
acq_partition  VDD   Metal1    0.1818  323.36, 464.94     taps
acq_partition  VSS   Metal1    0.1959  293.56, 461.16     taps
hydrangea_acq  VDD   Metal1    0.2948  2439.68, 548.10    taps
hydrangea_acq  VDD   Metal5    0.2027  2742.08, 1341.56   mean
hydrangea_acq  VSS   TopVia1   0.2105  2750.08, 30.24     cuts
hydrangea_acq  VSS   Metal1    0.2588  2523.28, 332.64    taps
============== ===== ========= ======= ================== =========

The analysis's current file gives a piece's mean current along its length,
which on a rail tapped by cells is well below its peak, so a tapped piece is
judged at a bound rebuilt from its end and tap currents. With the limits
divided by ten the check fails on Metal1 of both nets of both levels, on
Metal5 and on TopVia1 at the top.

``timing-model`` compares 1,030 arcs of each partition view and 1,251 of each
top view with flat timing of the routed layouts, at zero slew and 0.020 pF,
the views' own boundary conditions. The largest differences are +3.1 ps in
the partition (ctx_rsp_valid setup, slow) and +11.0 ps at the top
(ahb_hrdata[19] clock-to-output, slow, against a tolerance of 149 ps). The
closest to its tolerance is smp_chan[3] setup at the top, +7.5 ps against
20 ps at every corner, which was not traced further. The bad input first
planned, a view written with the clock port's driving cell, came out byte for
byte equal to the released view, so the check was
seen failing on a view written without the derates and on the slow view read
as the typical one instead.

``shift-skew`` takes the shift mode's paths between clk and hclk from a flat
run at each corner. clk may lag hclk by 16.614 ns and hclk may lag clk by
16.936 ns at the slow corner, and by 17.898 ns and 18.203 ns at the fast
corner; each figure passes when timed again with that skew and fails 1 ps
beyond it. Every hop between the trees passes a lockup latch, so the margin
is about half the 40 ns shift period.

7. STATUS after COMMIT
======================

The release 1.2 record left two observations of the bench's probes open. The
directed bench ``tests/status_commit`` works through both on the patched RTL
with 2,639 checks; the interface document, section 4, gives the outcomes:

* With no transfer in flight, TRANSFER reads 0 in the first two data phases
  after a COMMIT's, while the working registers are copied and the request
  raised, and 1 from the third until the engine has loaded. With a transfer
  in flight it reads 1, then 0 for two cycles between that transfer and the
  held COMMIT's own, then 1.
* Two COMMITs one hclk cycle apart merge into one transfer of the registers
  as they stand after the second, so field writes after them are not taken:
  the engine stays on the first set, as the probe saw. A second COMMIT 2 to 6
  cycles later is held behind the first transfer and takes every field
  written before its copy.

A driver that polls TRANSFER for 0 right after COMMIT can end before its
transfer has begun, so software cannot tell from STATUS that its commit has
reached the engine. The design review lists it as OB-1 with its failing
cases, and the datasheet gives it as erratum 14.1 with a workaround that the
bench ran in every case: poll until TRANSFER reads 0, wait 8 hclk cycles, and
poll again. The RTL stays as released; the bench built to expect TRANSFER at
1 from the first data phase fails with 4 mismatches.

8. Results
==========

The table compares release 1.2 with release 1.3, from the sign-off
command's whole runs with ``--record`` and the project's own checks on the
layouts.

============================== ================= =================
Figure                         Release 1.2       Release 1.3
============================== ================= =================
sign-off verdict (partition)   SIGNOFF PASS, 29  SIGNOFF PASS, 30
sign-off verdict (top)         SIGNOFF PASS, 31  SIGNOFF PASS, 31
partition setup and hold       +0.382 / +0.046   +0.382 / +0.046
top setup (slow)               +0.269 ns         +0.284 ns
top hold (fast)                +0.083 ns         +0.083 ns
flat setup and hold            +0.257 / +0.068   +0.256 / +0.068
sign-off power, top            172.395 mW        172.405 mW
full-load cell power (own)     135.423 mW        135.435 mW
idle and partial load          6.73% and 30.75%  6.73% and 30.75%
flops behind a gate            97.97%            97.97%, spares apart
top drop at full load (own)    1.116%            1.116%
both levels at 1.25 x          1.668%            1.668%
grid current density           not checked       0.295 of the limit
timing views against flat      not checked       within 11.0 ps
cells (partition, top)         32,890 / 33,354   33,321 / 34,013
standard-cell area, top        601,221 um2       608,940 um2
mutants (top bench alone)      26/30, 16/20      26/30, 16/20
coverage, top                  99.27% / 98.38%   99.27% / 98.38%
============================== ================= =================

The partition's sign-off setup, hold and power are release 1.1's to the
picosecond and the hundredth of a milliwatt. The top's sign-off setup is
15 ps above release 1.2's, while the spare stage's own timing of the top at
the corners' capacitance moved by 1 ps (+0.257 to +0.256 ns); the path behind
the difference at sign-off was not traced.

9. Checks
=========

* Equivalence: both final netlists are proved equal to their RTL by ``make
  spare-equivalence``, the top's to the patched RTL, and the sign-off
  command's equiv and rtl checks pass at both levels.
* The partition's abstract is release 1.1's byte for byte (``cmp`` in the
  views' target), and its chains and the top's are release 1.2's.
* ``make spare-own-checks`` passes every own check on the release 1.3
  layouts with release 1.3's targets: power ratios, gating share (the 29 and
  41 spare flops counted apart), IR drop, flat timing with margins of
  +0.15 ns and +0.04 ns, reset, scan flush, floorplan figures, drawing grid,
  NWell rules, the trace comparison with release 1.1's RTL, spare groups,
  current density, timing model, shift skew and STATUS after COMMIT.
* ``make spare-own-negative`` sees each new check fail on its bad input:
  spare groups at a 100 um limit, current density with the limits divided by
  ten, the timing model on an underated and a wrong-corner view, shift skew
  above its measured figure and without a clk/hclk path, and STATUS after
  COMMIT with the driver's expectation.
* CI: ``.ci/run`` on a clean clone of e114421, with an empty HOME, passed all
  21 steps in 18 minutes 30 seconds, the benches 1,110 s of it beside the
  layout steps. Its spare stages gave the same DEF, netlist and GDS files as
  those that every check above read.

10. Release run
===============

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of b264d4e beside
the lock folder ended with exit 0 in 53 minutes 19 seconds (04:44:25 to
05:37:44). It rebuilt release 1.1's partition and top, passed both start
checks of the spare stages (every checksum OK), ran release 1.2's ECO and
both spare stages, and gave the same DEF, netlist and GDS files as the
layouts that every check above read; the hand-off's ``gds.sha256``:

.. code-block:: text

   50dd10d62b6abcd7b0fe9aba6fc267bec637da5b4213b6510d020353a99e51d6  acq_partition/acq_partition.gds
   57a1e0475a9caebb1bd3a59aa892d53e2044cc31a5b7332a11e5bcf291f9594e  hydrangea_acq/hydrangea_acq.gds

Its verdict lines:

.. code-block:: text

   SIGNOFF PASS acq_partition_1_3: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hydrangea_acq_1_3: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PARTIAL hydrangea_acq_eco_window (not signed off): 5 passed; not run: ...

The lock, frozen, goals and record checks passed at both levels, and the
top's levels check read the partition's run of the same clone. The release
bars leave the kit's extra DRC rules out at both levels; the full-deck runs
of section 5 ran them on the same GDS files. The window configuration passed
its lock, design, bench, gatesim and fault checks, and all 15 own checks
passed on the release 1.3 layouts with release 1.3's targets.
