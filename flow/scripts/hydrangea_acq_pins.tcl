# ============================================================================
# hydrangea_acq_pins.tcl
# Top-level pins by edge and interface
# ============================================================================

# Samples enter on the north edge and hand-off and status leave on the
# south edge, both over the top region, on Metal4. AHB-Lite, clocks, resets
# and scan use the west edge on Metal3, inside the height of the
# partitions' SRAM strips, where the corridors carry them east over u_part0
# and u_part1. The AHB inputs, the clocks and the resets take the south band;
# scan and the AHB read data and response take the north band. With all of
# the AHB slave in the south band, the south corridor over u_part1 carried
# 208 nets against 165 in the north one, and detailed routing stalled at
# about 1,000 Metal5 shorts and spacing faults there.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width [expr {[$die xMax] / double($units)}]

# The partitions' strips stand eight rows inside the die's long edges.
set edge_band   [expr {8 * 3.78}]
set core_bottom [expr {[$die yMin] / double($units) + $edge_band}]
set core_top    [expr {[$die yMax] / double($units) - $edge_band}]

# The partition's outline and SRAM strips fix the top region and the bands.
set partition [[ord::get_db] findMaster acq_partition]
set partition_width [expr {[$partition getWidth] / double($units)}]

# height of a strip of lane buffers (RM_IHPSG13_1P_512x32_c2_bm_bist)
set strip_height 191.34

set west_strip   40.0
set channel      20.0
set region_left  [expr {$west_strip + 2 * $partition_width + $channel}]
set region_right [expr {$die_width - 2 * $partition_width - $channel}]

set row_pitch  0.42
set column_pitch 0.48

# ----------------------------------------------------------------------------
# Heights closed across the partitions
# ----------------------------------------------------------------------------
# West-edge signals cross u_part0 and u_part1 on Metal5 at their pins'
# height, so a pin never sits where the partition's abstract has Metal5:
# its supply straps over the SRAMs and the blockage over its logic band.
set strap_clearance 0.5
set closed {}
foreach obstruction [$partition getObstructions] {
  if {[[$obstruction getTechLayer] getName] eq "Metal5"} {
    lappend closed [list [expr {[$obstruction yMin] / double($units) - $strap_clearance}] \
                         [expr {[$obstruction yMax] / double($units) + $strap_clearance}]]
  }
}
foreach mterm [$partition getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] eq "Metal5"} {
        lappend closed [list [expr {[$shape yMin] / double($units) - $strap_clearance}] \
                             [expr {[$shape yMax] / double($units) + $strap_clearance}]]
      }
    }
  }
}

# A global-route cell that a strap enters keeps too few Metal5 tracks for
# the nets that follow a pin at that height, so closed heights are widened
# to whole cells of the global-route grid (15 Metal2 tracks from the die's
# origin), and by a track more, since a pin snaps to the nearest track.
set gcell [expr {15 * 0.48}]
set closed [lmap range $closed {list [expr {floor([lindex $range 0] / $gcell) * $gcell - $row_pitch}] \
                                     [expr {ceil([lindex $range 1] / $gcell) * $gcell + $row_pitch}]}]

proc open_height {y step} {
  upvar closed closed
  set moved 1
  while {$moved} {
    set moved 0
    foreach range $closed {
      if {$y >= [lindex $range 0] && $y <= [lindex $range 1]} {
        set y [expr {$y + $step}]
        set moved 1
      }
    }
  }
  return $y
}

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
proc ports_matching {patterns} {
  set all [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]]
  set names {}
  foreach pattern $patterns {
    foreach port $all {
      if {[string match $pattern $port] && $port ni $names} {
        lappend names $port
      }
    }
  }
  return $names
}

set north_ports      [ports_matching {smp_valid* smp_chan* smp_i* smp_q*}]
set south_ports      [ports_matching {dmd_unlocked* res_ready res_valid res_last res_data*}]
set west_north_ports [ports_matching {scan_en test_mode scan_in* scan_out* ahb_hrdata* ahb_hresp ahb_hreadyout}]
set west_south_ports [ports_matching {clk hclk rst_n hresetn ahb_*}]
set west_south_ports [lmap port $west_south_ports {expr {$port in $west_north_ports ? [continue] : $port}}]

set placed [concat $north_ports $south_ports $west_south_ports $west_north_ports]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} {
    error "hydrangea_acq_pins: port [$bterm getName] belongs to no pin group"
  }
}

# ----------------------------------------------------------------------------
# North and south edges, spread over the top region
# ----------------------------------------------------------------------------
proc spread_pins {ports edge_y left right pitch} {
  set step [expr {($right - $left) / ([llength $ports] + 1)}]
  set x [expr {$left + $step}]
  foreach port $ports {
    set x_track [expr {round($x / $pitch) * $pitch}]
    place_pin -pin_name $port -layer Metal4 -location [list $x_track $edge_y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

set die_top [expr {[$die yMax] / double($units)}]
spread_pins $north_ports $die_top [expr {$region_left + 20.0}] [expr {$region_right - 20.0}] $column_pitch
spread_pins $south_ports 0.0      [expr {$region_left + 20.0}] [expr {$region_right - 20.0}] $column_pitch

# ----------------------------------------------------------------------------
# West edge, packed from each strip's inner end outward
# ----------------------------------------------------------------------------
# The partitions pack their pins from the same heights, two tracks apart,
# and u_part0's nets cross u_part1 beside these. The west-edge pins start
# one track further out and keep the same pitch, so that the two sets take
# alternate Metal5 tracks: on the same tracks, detailed routing left over a
# thousand shorts and spacing faults over u_part1.
set pin_pitch [expr {2 * $row_pitch}]

set y [expr {floor(($core_bottom + $strip_height - 4.0) / $row_pitch) * $row_pitch - $row_pitch}]
foreach port $west_south_ports {
  set y [open_height $y [expr {-$pin_pitch}]]
  place_pin -pin_name $port -layer Metal3 -location [list 0.0 $y] -force_to_die_boundary
  set y [expr {$y - $pin_pitch}]
}
if {$y < $core_bottom} {
  error "hydrangea_acq_pins: west south band overflows at y = $y"
}

set y [expr {ceil(($core_top - $strip_height + 4.0) / $row_pitch) * $row_pitch + $row_pitch}]
foreach port $west_north_ports {
  set y [open_height $y $pin_pitch]
  place_pin -pin_name $port -layer Metal3 -location [list 0.0 $y] -force_to_die_boundary
  set y [expr {$y + $pin_pitch}]
}
if {$y > $core_top} {
  error "hydrangea_acq_pins: west north band overflows at y = $y"
}
