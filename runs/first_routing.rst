.. ============================================================================
.. first_routing.rst
.. Scan, clock trees and routing of both levels
.. ============================================================================

===============
First routing
===============

1. Run
======

Both levels were taken from placement through scan, clock trees, routing,
fill and GDS by make ci on a clean checkout of commit d7c9140. The partition
carries two scan segments of 2,398 and 2,397 flops, stitched by location
after global placement, with the partition reset register kept out. The top
carries eight chains with 645 or 646 top flops each, the hclk flops at the
end of the top segments of chains 0 and 1, and a lockup latch in front of
every partition's scan input and at each change of clock tree.

The figures are those of the flow's final report and of the routed-layout
check, with parasitics extracted, at the slow corner (setup) and both corners
(hold), mode func.

========= ======== ============ ============ ========== ========== ========== ==========
Level     Cells    Utilization  Setup slow   Hold slow  Setup fast Hold fast  Router
                                (ns)         (ns)       (ns)       (ns)       violations
========= ======== ============ ============ ========== ========== ========== ==========
partition 33,004   65.24%       +0.401       +0.237     +2.176     +0.086     0
top       37,663   63.69%       -0.460       +0.227     +2.307     +0.055     0
========= ======== ============ ============ ========== ========== ========== ==========

Neither level has an antenna fault, an unconnected supply pin or an unrouted
net. Global routing left 2 overflowing tracks in the partition and 330 at the
top, and detailed routing closed both. In mode shift the partition meets
setup and hold at both corners.

2. Cause and fix
================

The partition's grid first joined every Metal1 rail to the Metal5 strap above
it with one via array of the strap's full length, 1130 um. Its Metal2 to
Metal4 landings walled off vertical routing, and global routing overflowed on
22,297 edges. Arrays of at most four columns left the tracks free, and the
partition then routed with no overflow and no router violation.

At the top, global routing overflowed on 2,536 edges at first, and a detailed
route of that layout took 17 minutes and left 1,598 violations. The overflow
lay at the mouths of the context banks' pin edges and where partition and
west-edge pins met the strap rows. The fixes below were judged at global
route, one run each.

=== ======================================================= ===================
Run Change                                                  Overflow (edges)
=== ======================================================= ===================
1   first try, adjustments 0.65 and 0.50                    2,536
2   antenna diodes at the partition pins, tree hooks,       3,361
    adjustments 0.45 and 0.35
3   bank pin edges 1.5 um off the global-route grid         1,623
4   18 rows between the facing bank pins (was 12), capture  574
    band at 60% density
5   partition and west-edge pins off the strap rows         535
6   no adjustment on Metal5 and TopMetal1, 0.25 on Metal2   349
    and Metal3
7   bank stack 21.6 um east of the region's centre          302 (141 after
                                                            repair)
=== ======================================================= ===================

Moving the capture unit's timestamp registers into the control band made the
overflow worse (3,129 to 7,169) and was dropped.

The corridors over the partitions carry fewer signals than planned. At global
route the nets that cross the middle of each partition on Metal5 use 214 of
414 free tracks over u_part1's south strip (52%), 161 of 404 over its north
strip (40%), 137 and 136 over u_part2's strips and 104 and 11 over u_part0's.
No strip passes 70%, so ``ctx_`` data keeps its 64 bits.

3. Failed or unchecked
======================

* The top misses setup by 0.460 ns on one path, from u_context's request
  register into the first context bank's inputs.
* In mode shift the top misses hold by up to 0.932 ns (total -183.8 ns) on
  the functional paths between the hclk and clk handshakes. Shift mode times
  both clocks in phase, and hold repair in mode func does not see them.
* The whole sign-off run was not made on this layout. Both levels keep the
  first outline, 4.75 to 1.
* The project's own checks were run on an earlier copy of this flow (the
  partition routed, the top placed): the clock-gate share (83.31%), the
  static IR drop at both levels and the scan flush fail and are open.
