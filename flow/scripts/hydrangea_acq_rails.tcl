# ============================================================================
# hydrangea_acq_rails.tcl
# Edge rails, stripe-end joins and TopMetal2 supply taps
# ============================================================================

# A TopMetal1 rail pair runs along each long edge, VDD outside on the north
# edge and VSS outside on the south edge. Every vertical supply stripe that
# ends at the core's edge (the partitions' TopMetal1 pins, the top region's
# stripes, the Metal4 pairs of the strip and channels) is joined to the rail
# of its net: straight on to the inner rail, or over a Metal5 bridge under
# the inner rail to the outer one. Each rail enters at three TopMetal2 taps
# on each long edge, at 1/6, 1/2 and 5/6 of the length.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]

set metal4 [$tech findLayer Metal4]
set metal5 [$tech findLayer Metal5]
set top1   [$tech findLayer TopMetal1]
set top2   [$tech findLayer TopMetal2]

set nets [dict create VDD [$block findNet VDD] VSS [$block findNet VSS]]

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

set die_left   [$die xMin]
set die_right  [$die xMax]
set die_bottom [$die yMin]
set die_top    [$die yMax]

# The partitions' stripes end eight rows inside the die; so do the top's.
set band [dbu [expr {8 * 3.78}]]
set core_bottom [expr {$die_bottom + $band}]
set core_top    [expr {$die_top - $band}]

# ----------------------------------------------------------------------------
# Stripes clipped to the edge bands
# ----------------------------------------------------------------------------
# The grid draws the top region's TopMetal1 stripes over the whole core,
# which is the die; they are cut back to end where the partitions' do.
set clipped 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $top1} continue
      if {[$sbox yMin] >= $core_bottom && [$sbox yMax] <= $core_top} continue
      odb::dbSBox_create $swire $top1 [$sbox xMin] [expr {max([$sbox yMin], $core_bottom)}] \
        [$sbox xMax] [expr {min([$sbox yMax], $core_top)}] STRIPE
      odb::dbSBox_destroy $sbox
      incr clipped
    }
  }
}
puts "hydrangea_acq_rails: $clipped TopMetal1 stripes clipped to the edge bands"

# ----------------------------------------------------------------------------
# Rails
# ----------------------------------------------------------------------------
# The rails carry each net along the block from six taps, and their
# resistance sets the top's drop, so they take all of the band but the
# margin, the gaps and the landing of the bridges. Rails of 12.5 um with a
# 0.5 um margin left the bridges 0.74 um at the stripe ends, too little for
# their vias to TopMetal1: 128 were not placed, and the drop at the
# partition pins rose from 1.10% to 2.09%.
set rail_width  [dbu 10.5]
set rail_margin [dbu 1.5]
set rail_gap    [dbu 2.0]

set outer_north_top    [expr {$die_top - $rail_margin}]
set outer_north_bottom [expr {$outer_north_top - $rail_width}]
set inner_north_top    [expr {$outer_north_bottom - $rail_gap}]
set inner_north_bottom [expr {$inner_north_top - $rail_width}]
set outer_south_bottom [expr {$die_bottom + $rail_margin}]
set outer_south_top    [expr {$outer_south_bottom + $rail_width}]
set inner_south_bottom [expr {$outer_south_top + $rail_gap}]
set inner_south_top    [expr {$inner_south_bottom + $rail_width}]

if {$inner_north_bottom - $rail_gap <= $core_top || $inner_south_top + $rail_gap >= $core_bottom} {
  error "hydrangea_acq_rails: the edge bands are too narrow for the rail pairs"
}

set rails [dict create \
  north,VDD [list $outer_north_bottom $outer_north_top] \
  north,VSS [list $inner_north_bottom $inner_north_top] \
  south,VSS [list $outer_south_bottom $outer_south_top] \
  south,VDD [list $inner_south_bottom $inner_south_top]]

set swires [dict create]
dict for {name net} $nets {
  dict set swires $name [odb::dbSWire_create $net ROUTED]
}

dict for {key span} $rails {
  lassign [split $key ,] edge name
  lassign $span bottom top
  odb::dbSBox_create [dict get $swires $name] $top1 $die_left $bottom $die_right $top STRIPE
}

# ----------------------------------------------------------------------------
# Stripe ends
# ----------------------------------------------------------------------------
# Vertical supply shapes of both nets: the partitions' TopMetal1 pins, moved
# into the die by each instance's place and orientation, and the top's own
# TopMetal1 and Metal4 stripes.
set stripes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "acq_partition"} continue
  set box [$inst getBBox]
  set mirrored [expr {[$inst getOrient] eq "MY"}]
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {![dict exists $nets $name]} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $top1} continue
        if {$mirrored} {
          set left  [expr {[$box xMax] - [$shape xMax]}]
          set right [expr {[$box xMax] - [$shape xMin]}]
        } else {
          set left  [expr {[$box xMin] + [$shape xMin]}]
          set right [expr {[$box xMin] + [$shape xMax]}]
        }
        lappend stripes [list $name $top1 $left $right [expr {[$box yMin] + [$shape yMin]}] [expr {[$box yMin] + [$shape yMax]}]]
      }
    }
  }
}
dict for {name net} $nets {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set layer [$sbox getTechLayer]
      if {$layer ne $top1 && $layer ne $metal4} continue
      if {[$sbox getDY] <= [$sbox getDX]} continue
      lappend stripes [list $name $layer [$sbox xMin] [$sbox xMax] [$sbox yMin] [$sbox yMax]]
    }
  }
}

# ----------------------------------------------------------------------------
# Joins
# ----------------------------------------------------------------------------
# A join reaches the inner rail of its net on its own layer. One that needs
# the outer rail stops a rail gap short of the inner rail and crosses under
# it on a Metal5 bridge. A Metal4 pair, which already runs to the die's
# edge, gets a Metal5 landing under its rail. The grid ends a stripe at the
# last cell rail of its net, up to two rows inside the core's edge.
set reach   [dbu 8.0]
set overlap [dbu 1.0]
set joined 0
foreach stripe $stripes {
  lassign $stripe name layer left right bottom top
  set swire [dict get $swires $name]
  foreach edge {north south} {
    if {$edge eq "north" && $top < $core_top - $reach} continue
    if {$edge eq "south" && $bottom > $core_bottom + $reach} continue
    lassign [dict get $rails $edge,$name] rail_bottom rail_top
    set inner [expr {$edge eq "north" ? $rail_bottom == $inner_north_bottom : $rail_top == $inner_south_top}]

    if {$layer eq $metal4} {
      odb::dbSBox_create $swire $metal5 $left $rail_bottom $right $rail_top STRIPE
    } elseif {$inner && $edge eq "north"} {
      odb::dbSBox_create $swire $top1 $left [expr {$top - $overlap}] $right $rail_top STRIPE
    } elseif {$inner} {
      odb::dbSBox_create $swire $top1 $left $rail_bottom $right [expr {$bottom + $overlap}] STRIPE
    } elseif {$edge eq "north"} {
      odb::dbSBox_create $swire $top1 $left [expr {$top - $overlap}] $right [expr {$inner_north_bottom - $rail_gap}] STRIPE
      odb::dbSBox_create $swire $metal5 $left [expr {max($top - $overlap, $core_top)}] $right $rail_top STRIPE
    } else {
      odb::dbSBox_create $swire $top1 $left [expr {$inner_south_top + $rail_gap}] $right [expr {$bottom + $overlap}] STRIPE
      odb::dbSBox_create $swire $metal5 $left $rail_bottom $right [expr {min($bottom + $overlap, $core_bottom)}] STRIPE
    }
    incr joined
  }
}
puts "hydrangea_acq_rails: [llength $stripes] vertical supply stripes, $joined ends joined to the rails"

# ----------------------------------------------------------------------------
# TopMetal2 taps
# ----------------------------------------------------------------------------
set tap_width [dbu 20.0]
set length [expr {$die_right - $die_left}]
dict for {name net} $nets {
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq "" || $bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  foreach edge {north south} {
    lassign [dict get $rails $edge,$name] rail_bottom rail_top
    foreach share {1 3 5} {
      set middle [expr {$die_left + $share * $length / 6}]
      set left   [expr {$middle - $tap_width / 2}]
      set right  [expr {$middle + $tap_width / 2}]
      odb::dbSBox_create [dict get $swires $name] $top2 $left $rail_bottom $right $rail_top STRIPE
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $top2 $left $rail_bottom $right $rail_top
      $bpin setPlacementStatus FIRM
    }
  }
}

# ----------------------------------------------------------------------------
# Vias of the new shapes
# ----------------------------------------------------------------------------
pdngen -reset
define_pdn_grid -existing -name joins
add_pdn_connect -grid joins -layers {Metal4 Metal5}
add_pdn_connect -grid joins -layers {Metal5 TopMetal1}
add_pdn_connect -grid joins -layers {TopMetal1 TopMetal2}
pdngen

# The floorplan is kept as DEF too, for tools that cannot read the database.
write_def $::env(RESULTS_DIR)/2_floorplan.def
