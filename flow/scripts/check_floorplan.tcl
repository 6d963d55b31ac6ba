# ============================================================================
# check_floorplan.tcl
# Placed level held to its floorplan and scan targets
# ============================================================================

# Reads the placed DEF of one level with its LEFs and the level's layout
# settings, prints one line for each check and exits 1 if any fails.

set level   $::env(CHECK_LEVEL)
set def     $::env(CHECK_DEF)
set config  $::env(CHECK_CONFIG)
set waivers [expr {[info exists ::env(CHECK_WAIVE)] ? $::env(CHECK_WAIVE) : {}}]

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $def

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]

set failures 0
set waived   0

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc result {name ok detail} {
  global failures waived waivers
  if {$ok} {
    puts [format "PASS   %-28s %s" $name $detail]
  } elseif {[dict exists $waivers $name]} {
    puts [format "WAIVED %-28s %s (%s)" $name $detail [dict get $waivers $name]]
    incr waived
  } else {
    puts [format "FAIL   %-28s %s" $name $detail]
    incr failures
  }
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# ----------------------------------------------------------------------------
# Layout settings
# ----------------------------------------------------------------------------
set settings [dict create]
set input [open $config]
foreach line [split [read $input] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $input

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    error "check_floorplan: the layout settings give no $name"
  }
  return [dict get $settings $name]
}

# The DEF gives the core only as the rows that are left, so the core is the
# one that the settings give.
lassign [lmap value [setting CORE_AREA] {expr {round($value * $units)}}] core_left core_bottom core_right core_top
set core [odb::Rect]
$core init $core_left $core_bottom $core_right $core_top

# ----------------------------------------------------------------------------
# Common checks
# ----------------------------------------------------------------------------
# Everything is placed, and no standard cell overlaps a macro or lies in a
# macro's keep-out.
set unplaced 0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER}} {
    incr unplaced
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[[$inst getMaster] isCore]} {
    lappend cells $inst
  }
}
result placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

proc macro_box {inst keepout_pin keepout_side} {
  set box [$inst getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set pin [expr {round($keepout_pin * $units)}]
  set side [expr {round($keepout_side * $units)}]
  set orientation [$inst getOrient]
  set bottom [expr {[$box yMin] - ($orientation eq "R0" ? $pin : $side)}]
  set top    [expr {[$box yMax] + ($orientation eq "MX" ? $pin : $side)}]
  return [list [expr {[$box xMin] - $side}] $bottom [expr {[$box xMax] + $side}] $top]
}

proc cells_in_boxes {cells boxes} {
  set hits {}
  foreach inst $cells {
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area left bottom right top
      if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
        lappend hits [plain_name $inst]
        break
      }
    }
  }
  return $hits
}

# Pins of signals: side, layer and place.
proc pin_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes $box
    }
  }
  return $shapes
}

proc signal_bterms {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend found $bterm
    }
  }
  return $found
}

# Routing layers: the settings' top layer and no signal pin above it.
proc layer_level {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
if {$level eq "acq_partition"} {
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

  # utilization, with scan: each flop counts at its scan twin's area until
  # the chains are stitched
  set cell_area  0.0
  set scan_extra 0.0
  set scan_flops 0
  set flops      0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[string match sg13g2_sdf* $name]} {
      incr scan_flops
    } elseif {[regexp {^sg13g2_df(\w+)$} $name -> suffix]} {
      set twin [[ord::get_db] findMaster sg13g2_sdf$suffix]
      if {$twin ne "NULL"} {
        set scan_extra [expr {$scan_extra + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
      }
      incr flops
    }
  }
  set macro_area 0.0
  foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set measured  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set with_scan [expr {100.0 * ($cell_area + $scan_extra + $macro_area) / $core_area}]
  set target    64.0
  set tolerance 3.0
  result utilization [expr {abs($with_scan - $target) <= $tolerance}] \
    [format "%.1f%% with scan (%.1f%% as placed, %d plain and %d scan flops), target %.0f%% +/- %.0f" \
      $with_scan $measured $flops $scan_flops $target $tolerance]

  # SRAM strips: lane 0 north in R0, lane 1 south in MX, each on its core
  # edge, both buffers of a strip level, east of the inner column
  set inner_column 80.0
  set lanes [dict create]
  foreach inst $macros {
    if {[regexp {lane\[(\d+)\]} [plain_name $inst] -> lane]} {
      dict lappend lanes $lane $inst
    }
  }
  result macro_count [expr {[llength $macros] == 4 && [dict size $lanes] == 2}] \
    "[llength $macros] macros in lanes [dict keys $lanes]"
  set row_height [expr {round(3.78 * $units)}]
  foreach {lane orientation edge} {0 R0 north 1 MX south} {
    set ok 1
    set details {}
    set levels {}
    if {![dict exists $lanes $lane]} {
      result strip_lane$lane 0 "no buffers of lane $lane"
      continue
    }
    foreach inst [dict get $lanes $lane] {
      set box [$inst getBBox]
      lappend levels [$box yMin]
      if {[$inst getOrient] ne $orientation} {
        set ok 0
        lappend details "[plain_name $inst] is [$inst getOrient]"
      }
      if {$edge eq "north" && [$core yMax] - [$box yMax] >= $row_height} {
        set ok 0
        lappend details "[plain_name $inst] stands [um [expr {[$core yMax] - [$box yMax]}]] um below the core's edge"
      }
      if {$edge eq "south" && [$box yMin] != [$core yMin]} {
        set ok 0
        lappend details "[plain_name $inst] stands off the core's edge"
      }
      if {[um [$box xMin]] < $inner_column} {
        set ok 0
        lappend details "[plain_name $inst] enters the inner column"
      }
    }
    if {[llength [lsort -unique $levels]] != 1} {
      set ok 0
      lappend details "buffers not level"
    }
    result strip_lane$lane $ok [expr {$ok ? "$orientation on the $edge edge, pins to the logic band" : [join $details {; }]}]
  }

  # keep-outs: 10 um on the pin side, 5 um elsewhere
  set boxes [lmap inst $macros {macro_box $inst 10.0 5.0}]
  set hits [cells_in_boxes $cells $boxes]
  result keepouts [expr {[llength $hits] == 0}] "[llength $hits] cells in macro keep-outs [lrange $hits 0 2]"

  # lane logic in its half of the logic band
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach lane {0 1} {
    set inside 0
    set count 0
    foreach inst $cells {
      if {![string match "g_lane\\\[$lane\\\].*" [plain_name $inst]]} continue
      incr count
      set y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
      if {($lane == 0 && $y >= $middle) || ($lane == 1 && $y < $middle)} {
        incr inside
      }
    }
    set share [expr {$count ? 100.0 * $inside / $count : 0.0}]
    result lane${lane}_half [expr {$count > 0 && $share >= 95.0}] [format "%.1f%% of %d cells in its half" $share $count]
  }

  # pins: every signal on the west edge, Metal3, within a strip's height
  set strips [lmap inst $macros {list [[$inst getBBox] yMin] [[$inst getBBox] yMax]}]
  set bad {}
  foreach bterm [signal_bterms] {
    foreach box [pin_shapes $bterm] {
      set in_strip 0
      foreach strip $strips {
        lassign $strip bottom top
        if {[$box yMin] >= $bottom && [$box yMax] <= $top} {
          set in_strip 1
        }
      }
      if {[$box xMin] != [$die xMin] || [[$box getTechLayer] getName] ne "Metal3" || !$in_strip} {
        lappend bad [$bterm getName]
      }
    }
  }
  result pins [expr {[llength $bad] == 0}] "[llength [signal_bterms]] signal pins, [llength $bad] off the west edge, Metal3 or the strips [lrange $bad 0 2]"

  # routing layers and the corridors kept for the top
  set top_layer [setting MAX_ROUTING_LAYER]
  set high {}
  foreach bterm [signal_bterms] {
    foreach box [pin_shapes $bterm] {
      if {[[$box getTechLayer] getRoutingLevel] > [layer_level $top_layer]} {
        lappend high [$bterm getName]
      }
    }
  }
  result routing_layers [expr {$top_layer eq "Metal5" && [llength $high] == 0}] \
    "top signal layer $top_layer, [llength $high] pins above it"

  set corridor_area 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "Metal5"} {
      set corridor_area [expr {$corridor_area + [um [$box dx]] * [um [$box dy]]}]
    }
  }
  set strip_area 0.0
  foreach strip $strips {
    lassign $strip bottom top
    set strip_area [expr {$strip_area + [um [$die dx]] * [um [expr {$top - $bottom}]] / 2}]
  }
  result corridors [expr {$corridor_area >= 0.8 * $strip_area}] \
    [format "Metal5 blockages over %.0f um2, strips %.0f um2" $corridor_area $strip_area]
}

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
if {$level eq "hydrangea_acq"} {
  set partitions [dict create]
  set banks [dict create]
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "acq_partition"} {
      dict set partitions [plain_name $inst] $inst
    } elseif {[regexp {bank\[(\d+)\]} [plain_name $inst] -> bank]} {
      dict set banks $bank $inst
    }
  }

  # partitions: order, orientation, full height, west strip and channels
  set expected [dict create u_part0 MY u_part1 MY u_part2 R0 u_part3 R0]
  set ok [expr {[lsort [dict keys $partitions]] eq [lsort [dict keys $expected]]}]
  set details {}
  set previous [$die xMin]
  foreach name {u_part0 u_part1 u_part2 u_part3} {
    if {![dict exists $partitions $name]} continue
    set inst [dict get $partitions $name]
    set box [$inst getBBox]
    if {[$inst getOrient] ne [dict get $expected $name]} {
      set ok 0
      lappend details "$name is [$inst getOrient]"
    }
    if {[$box yMin] != [$die yMin] || [$box yMax] != [$die yMax]} {
      set ok 0
      lappend details "$name does not span the die's height"
    }
    if {[$box xMin] < $previous} {
      set ok 0
      lappend details "$name out of order"
    }
    set previous [$box xMax]
  }
  result partitions $ok [expr {$ok ? "u_part0 MY, u_part1 MY, u_part2 R0, u_part3 R0, full height" : [join $details {; }]}]

  if {[dict size $partitions] == 4} {
    set part [lmap name {u_part0 u_part1 u_part2 u_part3} {[dict get $partitions $name] getBBox}]
    set west     [um [expr {[[lindex $part 0] xMin] - [$die xMin]}]]
    set channel1 [um [expr {[[lindex $part 1] xMin] - [[lindex $part 0] xMax]}]]
    set region   [um [expr {[[lindex $part 2] xMin] - [[lindex $part 1] xMax]}]]
    set channel2 [um [expr {[[lindex $part 3] xMin] - [[lindex $part 2] xMax]}]]
    set east     [um [expr {[$die xMax] - [[lindex $part 3] xMax]}]]
    result channels [expr {$channel1 > 0 && $channel1 <= 30.0 && $channel2 > 0 && $channel2 <= 30.0}] \
      [format "channels %.2f and %.2f um (at most 30)" $channel1 $channel2]
    result west_strip [expr {$west >= 20.0 && $west <= 60.0 && $east == 0.0}] \
      [format "west strip %.2f um, top region %.2f um, %.2f um east of u_part3" $west $region $east]
    set region_left  [[lindex $part 1] xMax]
    set region_right [[lindex $part 2] xMin]
  } else {
    set region_left  [$die xMin]
    set region_right [$die xMax]
  }

  # context banks: two face-to-face pairs in the top region, pins inward
  set ok [expr {[dict size $banks] == 4}]
  set details {}
  if {$ok} {
    foreach {upper lower} {0 1 2 3} {
      set upper_inst [dict get $banks $upper]
      set lower_inst [dict get $banks $lower]
      set upper_box [$upper_inst getBBox]
      set lower_box [$lower_inst getBBox]
      if {[$upper_inst getOrient] ne "R0" || [$lower_inst getOrient] ne "MX"} {
        set ok 0
        lappend details "pair $upper/$lower is [$upper_inst getOrient]/[$lower_inst getOrient]"
      }
      if {[$upper_box yMin] <= [$lower_box yMax] || [$upper_box xMin] != [$lower_box xMin]} {
        set ok 0
        lappend details "pair $upper/$lower does not face across a gap"
      }
      foreach box [list $upper_box $lower_box] {
        if {[$box xMin] < $region_left || [$box xMax] > $region_right} {
          set ok 0
          lappend details "a bank of pair $upper/$lower leaves the top region"
        }
      }
    }
  }
  result banks $ok [expr {$ok ? "pairs 0/1 and 2/3, R0 over MX, pins facing, in the top region" : [join $details {; }]}]

  set boxes [lmap inst [dict values $banks] {macro_box $inst 10.0 5.0}]
  foreach inst [dict values $partitions] {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set hits [cells_in_boxes $cells $boxes]
  result keepouts [expr {[llength $hits] == 0}] "[llength $hits] cells on partitions or in bank keep-outs [lrange $hits 0 2]"

  # pins by edge and interface
  set strip_height [expr {round(191.34 * $units)}]
  set band [expr {round(8 * 3.78 * $units)}]
  set west_bands [list [list [expr {[$die yMin] + $band}] [expr {[$die yMin] + $band + $strip_height}]] \
                       [list [expr {[$die yMax] - $band - $strip_height}] [expr {[$die yMax] - $band}]]]
  set bad {}
  foreach bterm [signal_bterms] {
    set name [$bterm getName]
    foreach box [pin_shapes $bterm] {
      set layer [[$box getTechLayer] getName]
      if {[string match smp_* $name]} {
        set ok [expr {[$box yMax] == [$die yMax] && $layer eq "Metal4" && [$box xMin] >= $region_left && [$box xMax] <= $region_right}]
      } elseif {[string match dmd_* $name] || [string match res_* $name]} {
        set ok [expr {[$box yMin] == [$die yMin] && $layer eq "Metal4" && [$box xMin] >= $region_left && [$box xMax] <= $region_right}]
      } else {
        set in_band 0
        foreach west_band $west_bands {
          lassign $west_band bottom top
          if {[$box yMin] >= $bottom && [$box yMax] <= $top} {
            set in_band 1
          }
        }
        set ok [expr {[$box xMin] == [$die xMin] && $layer eq "Metal3" && $in_band}]
      }
      if {!$ok} {
        lappend bad $name
      }
    }
  }
  result pins [expr {[llength $bad] == 0}] "[llength [signal_bterms]] signal pins, [llength $bad] off their edge, layer or band [lrange $bad 0 2]"

  set top_layer [setting MAX_ROUTING_LAYER]
  result routing_layers [expr {$top_layer eq "TopMetal1"}] "top signal layer $top_layer"

  # supply taps: three on each long edge for each net, on TopMetal2
  set length [$die dx]
  foreach name {VDD VSS} {
    set places {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getName] ne $name} continue
      foreach box [pin_shapes $bterm] {
        if {[[$box getTechLayer] getName] ne "TopMetal2"} continue
        set edge [expr {[$box yMin] > [$die yMin] + [$die dy] / 2 ? "north" : "south"}]
        set share [expr {round(6.0 * (([$box xMin] + [$box xMax]) / 2 - [$die xMin]) / $length)}]
        lappend places $edge$share
      }
    }
    set places [lsort $places]
    result taps_$name [expr {$places eq {north1 north3 north5 south1 south3 south5}}] "TopMetal2 taps at $places (sixths of the length)"
  }

  # units in their bands: capture above the banks, control below
  set stack_bottom [$die yMax]
  set stack_top    [$die yMin]
  foreach inst [dict values $banks] {
    set stack_bottom [expr {min($stack_bottom, [[$inst getBBox] yMin])}]
    set stack_top    [expr {max($stack_top, [[$inst getBBox] yMax])}]
  }
  foreach {unit pattern where} {capture {u_capture.*} above control {u_scheduler.*} below ahb {u_ahb_regs.*} below} {
    set count 0
    set inside 0
    foreach inst $cells {
      if {![string match $pattern [plain_name $inst]]} continue
      incr count
      set y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
      set x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
      set in_region [expr {$x >= $region_left && $x <= $region_right}]
      if {$in_region && (($where eq "above" && $y >= $stack_top) || ($where eq "below" && $y <= $stack_bottom))} {
        incr inside
      }
    }
    set share [expr {$count ? 100.0 * $inside / $count : 0.0}]
    result unit_$unit [expr {$count > 0 && $share >= 90.0}] [format "%.1f%% of %d cells %s the banks" $share $count $where]
  }
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
foreach name {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $name} message]}]
  result grid_$name $ok [expr {$ok ? "in one piece" : $message}]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is traced from its scan input port through buffers to its
# scan output port. The partition has two segments and keeps its reset
# register out, the top eight chains, each through its own segment, a
# lockup latch and one segment of a partition.
source [file join [file dirname [info script]] scan_procs.tcl]

set kept_out [expr {$level eq "acq_partition" ? {reset_hold_q*} : {}}]
set expected_chains [expr {$level eq "acq_partition" ? 2 : 8}]

set scan_flops 0
set plain_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain_flops [plain_name $inst]
  }
}
set unexpected {}
foreach name $plain_flops {
  set matched 0
  foreach pattern $kept_out {
    if {[string match $pattern $name]} {
      set matched 1
    }
  }
  if {!$matched} {
    lappend unexpected $name
  }
}
result scan_flops [expr {$scan_flops > 0 && ![llength $unexpected] && [llength $plain_flops] == [llength $kept_out]}] \
  "$scan_flops scan flops, plain flops: [lrange $plain_flops 0 3]"

set chains {}
set broken {}
foreach bterm [signal_bterms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  if {[catch {scan_trace [$bterm getNet]} traced]} {
    lappend broken "$index: $traced"
  } else {
    dict set chains $index $traced
  }
}
set ends {}
dict for {index traced} $chains {
  lassign [lindex $traced 1] port inversions
  if {$port ne "scan_out\[$index\]" || $inversions % 2} {
    lappend ends "scan_in\[$index\] ends at $port with $inversions inversions"
  }
}
result scan_chain_count [expr {[dict size $chains] == $expected_chains && ![llength $broken] && ![llength $ends]}] \
  "[dict size $chains] of $expected_chains chains from scan_in\[k\] to scan_out\[k\] [lrange $broken 0 1] [lrange $ends 0 1]"

# every scan flop in exactly one chain, and the kept-out register in none
set chained 0
set lengths {}
set stray {}
dict for {index traced} $chains {
  set flops 0
  foreach element [lindex $traced 0] {
    set inst [lindex $element 0]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      incr flops
    }
    foreach pattern $kept_out {
      if {[string match $pattern [plain_name $inst]]} {
        lappend stray [plain_name $inst]
      }
    }
  }
  incr chained $flops
  lappend lengths $flops
}
result scan_coverage [expr {$chained == $scan_flops && ![llength $stray]}] \
  "$chained of $scan_flops scan flops chained, kept out: $kept_out [lrange $stray 0 2]"

set balanced [expr {[llength $lengths] == $expected_chains && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 8}]
result scan_balance $balanced "flops of this level per chain: $lengths"

# a synchronizer's first stage is followed by its own second stage, so no
# chain or segment ends on one
set bad {}
dict for {index traced} $chains {
  set elements [lindex $traced 0]
  for {set at 0} {$at < [llength $elements]} {incr at} {
    set inst [lindex $elements $at 0]
    if {![scan_first_stage $inst]} continue
    set next [lindex $elements [expr {$at + 1}] 0]
    set second [string map {stage1 stage2} [plain_name $inst]]
    if {$next eq "" || [plain_name $next] ne $second} {
      lappend bad [plain_name $inst]
    }
  }
}
result scan_synchronizers [expr {![llength $bad]}] "[llength $bad] first stages not followed by their second stage [lrange $bad 0 2]"

# each chain ends on a flop with a reset, or on a partition, so that the
# scan outputs are known after reset
set bad {}
dict for {index traced} $chains {
  set last [lindex $traced 0 end 0]
  if {$last eq "" || (![[$last getMaster] isBlock] && ![scan_has_reset $last])} {
    lappend bad "chain $index"
  }
}
result scan_ends [expr {![llength $bad]}] "[llength $bad] chains end on a flop without a reset [lrange $bad 0 2]"

# a lockup latch, reset tied off, wherever the clock source changes and
# before each partition
set bad {}
set latches 0
dict for {index traced} $chains {
  set previous_clock ""
  set previous_inst ""
  foreach element [lindex $traced 0] {
    set inst [lindex $element 0]
    set master [$inst getMaster]
    set clock [scan_clock_source [scan_clock_pin $inst]]
    set is_latch [string match sg13g2_dl* [$master getName]]
    if {$is_latch} {
      incr latches
      set reset [[$inst findITerm RESET_B] getNet]
      set tied 0
      foreach iterm [$reset getITerms] {
        if {[string match sg13g2_tiehi* [[[$iterm getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} {
        lappend bad "[plain_name $inst] reset not tied high"
      }
    }
    set after_latch [expr {$previous_inst ne "" && [string match sg13g2_dl* [[$previous_inst getMaster] getName]]}]
    if {$clock eq ""} {
      lappend bad "[plain_name $inst] has no clock port"
    } elseif {$previous_clock ne "" && $clock ne $previous_clock && !$is_latch && !$after_latch} {
      lappend bad "chain $index changes from $previous_clock to $clock at [plain_name $inst]"
    }
    if {[$master isBlock] && !$after_latch} {
      lappend bad "chain $index enters [plain_name $inst] without a lockup latch"
    }
    set previous_clock $clock
    set previous_inst $inst
  }
}
result scan_lockups [expr {![llength $bad]}] "$latches lockup latches, [llength $bad] faults [lrange $bad 0 2]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts "check_floorplan: $level, $failures failed, $waived waived"
if {$failures > 0} {
  exit 1
}
