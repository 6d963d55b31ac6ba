# ============================================================================
# hydrangea_acq_global_route.tcl
# Antenna diodes and corridor layers before global routing
# ============================================================================

source [file join [file dirname [info script]] hydrangea_acq_antennas.tcl]

# Over a partition the top's signals stay on Metal5, each in a straight row
# from the channel to the top region. Left open, TopMetal1 took vertical
# jogs over u_part1 and u_part2 (114 and 98 nets), whose TopVia1 pads landed
# in the crowded Metal5 corridor, and detailed routing ended with 1,148
# shorts and spacing faults there.
#
# Over u_part1, Metal5 of the south corridor keeps 30% of its tracks in
# hand. Global routing filled its rows to 12 of 17 tracks (208 nets) while
# the north corridor held 7 or 8 a row (165 nets), and detailed routing
# stalled at 600 to 700 shorts and spacing faults along the south corridor,
# the long parallel wires jogging across each other in Metal5; the routed
# run that closed had 197 nets there. The gcells astride the partition's
# edges are left alone, as the channel and the top region need Metal5 there.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set gcell 7.2
set corridor_top [expr {8 * 3.78 + 191.34}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "acq_partition"} continue
  set box [lmap value [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]] {expr {$value / double($units)}}]
  set_global_routing_region_adjustment $box -layer TopMetal1 -adjustment 1.0
  if {[$inst getName] ne "u_part1"} continue
  lassign $box x0 y0 x1 y1
  set_global_routing_region_adjustment [list [expr {$x0 + $gcell}] $y0 [expr {$x1 - $gcell}] $corridor_top] \
    -layer Metal5 -adjustment 0.30
}
