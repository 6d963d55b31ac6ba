.. ============================================================================
.. release_1_2.rst
.. Release 1.2: functional ECO of the top for one commit a visit
.. ============================================================================

=====================================
Release 1.2: one commit a visit (ECO)
=====================================

1. Fault
========

A lane reads configuration words 0, 1 and 2 as three requests on its
partition's ``ctx_`` port. In release 1.1 acq_context answers each from the
engine's configuration copy as it stands, and acq_config_cdc loads a new copy
on the synchronized rising edge of cfg_req whenever it comes. A transfer that
lands between the sampling of word 0 and word 2 gives one visit a mixture of
two commits. The review of release 1.1 listed it as GR-6, and it breaks the
rule of section 6.3 of the specification that a commit takes effect at a
lane's next visit.

The bench run commit_window of release 1.2 shows it on release 1.1's RTL.
Its 12 rounds each start eight fresh one-pass visits whose block ends are
staggered by the bench's sample log, and land one commit, or two back to
back, among their configuration reads. Every frame is recomputed for every
mix of the round's configuration words, and exactly one whole configuration
may match. On release 1.1's RTL (the planted fault of
``signoff/hydrangea_acq_eco_window.toml``) the run fails with 20 mixed visits
in 96. The first lines of that run:

.. code-block:: text

   ERROR 145781.9 ns: round 0: channel 21 took words 0, 1 and 2 from the previous set, the new set and the new set (commit 13 cycles after its block end)
   ERROR 290704.8 ns: round 1: channel 30 took words 0, 1 and 2 from the previous set, the previous set and the new set (commit 12 cycles after its block end)
   ERROR 435534.5 ns: round 2: channel 3 took words 0, 1 and 2 from the previous set, the first set and the first set (commit 10 cycles after its block end)

On the same stimulus, release 1.1's RTL gave each order of the rule's table:
a load before word 0 in 36 visits, between words 0 and 1 in 6, between words
1 and 2 in 6, after word 2 in 16, and a second commit inside a window in 8.

2. Rule and patch
=================

Each lane has a window flag in acq_context's configuration-read pipeline, set
when its word 0 enters the second read stage and cleared when its word 2
does. acq_config_cdc takes a transfer's load, and raises cfg_ack, only at an
edge before which no flag was set, so a visit reads the last commit loaded
before its word 0 is sampled. A held load waits at most 8 x 16 = 128 cycles,
and no visit waits for it. Sections 6.3 and 6.4 of the specification give the
rule with every order of a transfer and a lane's reads, and section 4 of the
design review gives the cases that a reviewer worked through them.

The patch (``eco/rtl.patch``) changes three files of the top: acq_context
(the flags and their OR, cfg_reading), acq_config_cdc (the held load and
acknowledge) and hydrangea_acq (the wire between them). The partition, its
RTL, layout and views are release 1.1's byte for byte, since a fix there would
change four copies of a hard block and its views, where the top's fix touches
one crossing.

The ECO finds the changed registers by simulating every register's next
state, with its clock gates folded in, in the released and the patched
synthesized netlists on the same random values (``eco/cone_patch.py``). Of
5,175 registers, 253 change: u_config_cdc's ack_q, pull_q and valid_q and
the 250 bits of the configuration copy, whose 51 clock gates take the new
enable. Eight registers are new, the window flags. Nothing else changes, and
no output port or macro input changes. The patch's synthesized size is the
cells of those cones in the patched netlist, 44 gates and 8 registers:

.. code-block:: text

   registers compared: 5175 released, 5183 patched
   registers whose next state changes: 253
   registers added: 8
     u_config_cdc.ack_q$_DFF_PN0_: data cone of 6 cells
     u_config_cdc.clockgate$_1: enable cone of 1 cells
   cells copied: 44

Resynthesis of the whole patched top gives 23,580 cells against 23,015,
because the synthesis of every unit moves with the timing. Only the changed
cones are copied, so the rest of the released netlist stays.

3. ECO
======

``make eco-route`` runs these stages on the routed top that the released flow
rebuilds from this commit:

1. ``eco-start`` checks the rebuilt top's DEF, database, netlist and GDS and
   the partition's DEF, GDS and views against release 1.1's checksums
   (``eco/release_1_1.sha256``, taken from the release run of a7bcdf5).
2. The patched RTL copy is synthesized with the released script and
   constraints, and that netlist is the ECO configuration's files.synth.
3. ``eco/function_eco.tcl`` makes the 52 cells of the changed cones, moves
   the 51 gate enables and ack_q's data pin to them, stitches each new flop
   into its neighbour's scan chain, sweeps the 11 cells that then drive
   nothing (the released load term and the ten buffers that carried it),
   places the new cells with every other cell locked, and routes the 94 nets
   that changed.
4. The released sizing ECO (``flow/scripts/eco_timing.tcl``) repairs timing,
   slew, capacitance, hold and antennas at the corners' own capacitance, and
   places fill, as the released flow does.
5. The merged GDS has the one top cell hydrangea_acq; views, chains and the
   hand-off follow (``make eco-handoff``).

The first round left the clock fanout of two leaf buffers at 10 against the
kit's limit of 8, because each pair of new flops took its neighbour's leaf.
Sign-off's electrical check failed on it. The new flops now take the sibling
leaf with the fewest sinks. The second round's figures:

.. code-block:: text

   function_eco: 52 cells made, 8 registers stitched into chains
   function_eco: 11 cells swept
   function_eco: 94 nets routed again
   eco_timing: before   setup -7.426 ns (total -375.834), hold 0.111 ns
   eco_timing: before leaves 57 slew and capacitance violations and 0 unbuffered inputs
   eco_timing: round 1 routes 39 nets again
   eco_timing: round 1  setup 0.257 ns (total 0.000), hold 0.112 ns
   eco_timing: round 1 leaves 0 slew and capacitance violations and 0 unbuffered inputs

The setup miss before repair is the new enable net, which drove the 51 gates
unbuffered. The router ended with no violation in both stages.

4. Frozen layout and goals
==========================

``signoff/hydrangea_acq_eco.toml`` keeps ports, pins, pin order, outline,
placement and clock tree against release 1.1's routed top. Its exceptions
are the eight new flops (clock tree), the 11 swept cells and one buffer that
the sizing ECO's legalizer moved by one site beside a resized cell
(placement).

The goals were derived from the patch's synthesized size, 52 cells with 261
pin connections, before the layout stages ran:

* cells_added at most 104: the patch's cells and one repair or hold buffer
  for each;
* cells_removed at most 52: no more cells leave than the patch brings;
* cells_moved at most 10: only neighbours of new and resized cells move, one
  for each five patch cells;
* nets_rerouted at most 365: one net for each pin that the patch joins or
  leaves (261), and four nets for each of the 26 repair cells that half the
  patch's size allows.

The sign-off figures of the ECO, with the goals:

=============== ======== =====
Figure          Measured Bound
=============== ======== =====
cells_added     74       104
cells_removed   11       52
cells_resized   2        none
cells_moved     1        10
nets_rerouted   255      365
=============== ======== =====

5. Results
==========

The table compares release 1.1's top with release 1.2's, from the sign-off
command's whole runs with ``--record`` and the project's own checks on the
layouts.

============================== ================= =================
Figure                         Release 1.1       Release 1.2
============================== ================= =================
sign-off verdict (top)         SIGNOFF PASS, 30  SIGNOFF PASS, 31
setup slack (slow)             +0.268 ns         +0.269 ns
hold slack (fast)              +0.083 ns         +0.083 ns
flat setup and hold            +0.256 / +0.068   +0.257 / +0.068
sign-off power                 172.329 mW        172.395 mW
full-load cell power (own)     135.378 mW        135.423 mW
idle and partial load          6.73% and 30.75%  6.73% and 30.75%
flops behind a gate            97.97%            97.97%
top drop at full load (own)    1.116%            1.116%
top drop at sign-off           1.128%            1.128%
both levels at 1.25 x          1.668%            1.668%
standard-cell area             600,236 um2       601,221 um2
timed endpoints                26,220            26,260
mutants (top bench alone)      26/30, 16/20      26/30, 16/20
============================== ================= =================

The partition's figures are release 1.1's, since its layout is.

6. Checks
=========

* Equivalence: the ECO'd netlist is proved equal to the patched RTL
  (``make eco-equivalence``), and sign-off's equiv check proves it equal to
  the patched synthesized netlist.
* The 12 locked bench runs pass on the patched RTL, and give the same ports
  as release 1.1's RTL at every clk and hclk edge (``make
  eco-trace-compare``, all 12 runs identical to a7bcdf5). The workload gives
  48.41 cycles a lane symbol.
* commit_window passes on the patched RTL (2,917 checks, no error, 5.5 s) and
  on the patched synthesized and the ECO'd netlists from three random starts
  and from all ones (sign-off gatesim of the window configuration). The
  planted fault of release 1.1's RTL fails it.
* The start check of ``make eco-start`` fails on a copy of the rebuilt top
  whose DEF has one blank added (``final.def: FAILED``, exit 1).
* The model's crossing exploration holds the rule on 22,149 states with three
  lanes, and its variant without the hold gives a mixed visit in 17 steps.
* ``make eco-own-checks`` passes every own check on the ECO'd top beside
  release 1.1's partition, the trace comparison included.

7. Release run
==============

The first release run, on a clean clone of 821177f, rebuilt every level and
release 1.1's top byte for byte (``eco-start``: every checksum OK), ran the
ECO to the same DEF, netlist, database and GDS as the recorded layouts, and
ended ``SIGNOFF PASS`` at the partition (28 passed) and on the ECO'd top (31
passed) under the release bars, with the window configuration passing its
lock, design, bench, gatesim and fault checks. make then stopped with exit 2
before the own checks, because its dry run of eco-own-checks found no ECO
layout folder in the clean build (``signoff: no own-checks target is
defined``). The clone also sat where no lock folder lies beside it, so both
lock checks were N/A. Commit 8ed821c makes the folder's links under a dry
run too.

The second release run, ``make signoff SIGNOFF_ARGS=--release`` on a clean
clone of 30cf8d5 beside the lock folder, ended with exit 0 in 48 minutes 59
seconds (01:38:08 to 02:27:06). It rebuilt release 1.1's databases byte for
byte, and the ECO gave the same DEF, netlist and GDS as the recorded layout.
Its verdict lines:

.. code-block:: text

   SIGNOFF PASS acq_partition: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS hydrangea_acq_eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PARTIAL hydrangea_acq_eco_window (not signed off): 5 passed; not run: coverage, mutants, ...
   PASS rtl-trace-compare: all 12 runs give the same ports at every clk and hclk edge as a7bcdf5

The window configuration runs only its lock, design, bench, gatesim and
fault checks, so it ends PARTIAL by design; its planted fault again found 20
mixed visits. Under the release bars both levels' mutants were 26 of 30 and
16 of 20 by the top bench alone, and every own check passed: idle 6.73% and
partial load 30.75% of 135.423 mW, 97.97% of the flops behind a gate, the
drop 1.116% at the top and 1.668% for both levels at 1.25 times full load,
and flat timing +0.257 ns (setup) and +0.068 ns (hold).

8. Not covered and left open
============================

* The bench run does not exercise hresetn or rst_n with a load held; the
  model covers both rows.
* commit_window's coverage of each order rests on release 1.1's RTL, since
  on the patched RTL an old read cannot tell a commit between the words from
  one after them.
* A COMMIT, a second COMMIT one hclk cycle later and then new field values
  left both RTLs on the first set, and one STATUS read right after a COMMIT
  showed TRANSFER at 0. Neither was followed up; the hclk side is release
  1.1's.
* The new flops are stitched after their neighbours in the chains, so
  chains 2 and 6 are four flops longer than in release 1.1 (653 elements of
  the top's segment against 649); the others are unchanged.
