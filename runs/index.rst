.. ============================================================================
.. index.rst
.. Table of layout and synthesis runs
.. ============================================================================

===========
Run records
===========

1. Runs
=======

The table lists every run that decided something, with the commit it ran on.
Slack is at the slow corner (setup) and the fast corner (hold) with 5% derates
and the specification's uncertainty; before the clock tree, clocks are ideal
and parasitics are estimated from placement. Area is standard-cell area
without macros.

============================ ======= ============= ========= ========= ========= ======== ===== ============
Run                          Commit  Stage         WNS (ns)  TNS (ns)  Hold (ns) Overflow DRC   Area (um2)
============================ ======= ============= ========= ========= ========= ======== ===== ============
trial synthesis, partition   9efe4c0 synthesis     -0.98     -89.7     n/a       n/a      n/a   457,511
trial synthesis, top         9efe4c0 synthesis     -0.86     -16.8     n/a       n/a      n/a   449,391
trial synthesis, partition   9efe4c0 synthesis     n/a       n/a       n/a       n/a      n/a   235,536
at L = 1 (scratch copy)
first placement, partition   9efe4c0 placement     +0.601    0.000     -0.134    n/a      n/a   468,224
first placement, top         9efe4c0 placement     +1.218    0.000     -0.145    n/a      n/a   489,935
first routing, partition     d7c9140 routing       +0.401    0.000     +0.086    2        0     556,839
first routing, top           d7c9140 routing       -0.460    -0.460    +0.055    330      0     626,899
partition at RTL freeze      cfba88d routing       +0.396    0.000     +0.083    3        0     555,941
top at RTL freeze            9727641 routing       +0.113    0.000     +0.066    1,282    0     599,735
top after the sizing ECO     ebae6d0 ECO           +0.309    0.000     +0.041    1,409    0     592,720
top, closure layout          4afecf0 ECO           +0.203    0.000     +0.083    12       0     598,716
top, unit gates              26898b1 sign-off      +0.431    0.000     +0.103    399      0     600,438
top, data enables            4528efa ECO           +0.158    0.000     +0.112    72       0     598,627
top, release 1.1 layout      28e2542 ECO           +0.256    0.000     +0.112    72       0     600,236
top, release 1.2 ECO, first  n/a     ECO           +0.257    0.000     +0.112    n/a      0     n/a
top, release 1.2 ECO         721f0a9 ECO           +0.257    0.000     +0.112    n/a      0     601,221
partition, release 1.3       c0f716d spare stage   +0.352    0.000     +0.068    n/a      0     561,098
spares
top, release 1.3 spares      c0f716d spare stage   +0.256    0.000     +0.112    n/a      0     608,940
top, release 1.4 metal ECO   aebd459 metal stage   +0.256    0.000     +0.112    n/a      0     608,940
top, release 1.5, first      n/a     ECO           +0.253    0.000     +0.115    571      0     n/a
layout
top, release 1.5 layout      6c672de ECO           +0.284    0.000     +0.114    403      0     n/a
top, release 1.5 spares      6c672de spare stage   +0.284    0.000     +0.114    n/a      0     672,974
============================ ======= ============= ========= ========= ========= ======== ===== ============

The partition's final layout is that of cfba88d: the clean build of 4afecf0
gave the same sign-off figures and routed picture. The ECO rows time the slow corner with
12% more and the fast corner with 12% less capacitance than the nominal
extraction of the other routed rows, as sign-off does. The row of 26898b1
gives the sign-off command's slack check, since that layout's ECO figures
were not kept. The areas of 26898b1 and 4528efa are the routed areas before
the ECO, whose final DEFs were not kept. The first release 1.2 ECO ran on the flow before it was
committed in 721f0a9, and failed sign-off's electrical check on two clock leaves with a
fanout of 10, and its area was not kept. Both release 1.2 rows are the
functional ECO with the released sizing ECO after it, whose global route is
incremental and reports no overflow. The release 1.3 rows give the spare
stage's own slack at the corners' capacitance after the tie nets were routed,
and the sign-off command's cell area; the release 1.4 row likewise, after
its eight nets were routed, on the layout that make built at aebd459 from
the stage of 56c0029 and 0f6208c. The first release 1.5 layout ran on the
RTL of 9d6ad62 with the layout targets before they were committed, and its
four-state netlist run failed (``runs/release_1_5.rst``); its areas were not
kept. The release 1.5 rows give the global route's overflow before detailed
routing, the sizing ECO's and the spare stage's own slack at the corners'
capacitance, and the sign-off command's cell area.
Synthesis slack is the
synthesis tool's own figure with ideal clocks and fan-out wire loads before
any repair. Hold before the clock tree is not repaired and is listed only for
reference.

2. Records
==========

* model_convergence: blind convergence of the bit-exact lane model, and the
  step and threshold defaults that it set.
* model_passes: the passes a bin that a sweep needs to name the carrier's bin,
  the metrics of converged and wrong-bin passes, and that of a noiseless
  constellation.
* trial_synthesis: cell counts per level and the choice of L.
* first_placement: both levels placed on the designed floorplan.
* first_routing: scan, clock trees and routing of both levels, and the
  top's global-route fixes.
* rtl_freeze: gated synthesis at the top, the 4-to-1 outline, the supply
  bands and grids of both levels, and the whole sign-off runs.
* top_closure: parasitics at the corners' own capacitance, the top's sizing
  ECO, Metal5 spacing beside the partition's straps, the context banks'
  clocks, the partition bench and the last whole sign-off runs.
* signoff_closure: the top's static drop, mutants, NW.b1 markers and
  global-route overflow, closed, and both levels' whole runs on the final
  layouts.
* power_ir: power by workload, SRAM access power and the static drop of both
  levels on the final layouts.
* release_1_0: the release run from a clean checkout.
* power_recovery_1_1: the cause of the sign-off command's higher cell power,
  the top's power by unit before and after its unit clock gates, and the
  layouts that closed them.
* unit_gating_trace: the top's ports on release 1.0's RTL and on the gated
  RTL, edge by edge, with the gate checks.
* release_1_1: the release run of release 1.1 from a clean checkout.
* release_1_2: the fault of a visit that reads two commits, the rule, the
  patch and its cones, the functional ECO on release 1.1's routed top, its
  frozen figures and goals, and the figures before and after.
* release_1_3: the spare plan and stages of both levels, what failed on the
  way, the frozen figures against the goals, the full-deck DRC runs, the
  current-density, timing-model and shift-skew checks, STATUS after COMMIT,
  and the release run.
* release_1_4: the rule of STATUS.TRANSFER and its review, the transfer_rule
  run and its fault, the plan and the metal-only stage, what failed on the
  way, the frozen figures against the goals, the changed masks, the changed
  path's timing, the full-deck DRC run, and the release run.
* release_1_5: the three RTL faults of release 1.4, their tests and
  review, the new top's layout and spare stage, and the sign-off of release
  1.5.

The sign-off command's figures of each whole run with ``--record`` stand in
``signoff.csv``.
