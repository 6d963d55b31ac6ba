# ============================================================================
# hydrangea_acq_macros.tcl
# Partitions, context banks, keep-outs and unit regions
# ============================================================================

# From west to east: the west strip, u_part0 (MY), a channel, u_part1 (MY),
# the top region, u_part2 (R0), a channel and u_part3 (R0). Every partition
# spans the die's height and turns its inner (pin) edge to the top region.
# In the top region the four context banks stand in the middle as two
# face-to-face pairs, their controllers between them, the capture logic
# above them under the sample pins, and the scheduler, convergence check,
# hand-off and AHB slave below them over the south pins.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width [expr {[$die xMax] / double($units)}]

# Cells stay out of the edge bands (eight rows), which carry the rails.
set edge_band   [expr {8 * 3.78}]
set core_bottom [expr {[$die yMin] / double($units) + $edge_band}]
set core_top    [expr {[$die yMax] / double($units) - $edge_band}]

set site_width   0.48
set row_height   3.78
set west_strip   40.32
set channel      20.16
set pin_keepout  10.0
set side_keepout 5.0
set bank_gap     [expr {18 * $row_height}]
set pair_gap     [expr {3 * $row_height}]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
set partitions [dict create]
set banks      [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "acq_partition"} {
    dict set partitions [plain_name $inst] $inst
  } elseif {[regexp {bank\[(\d+)\]} [plain_name $inst] -> bank]} {
    dict set banks $bank $inst
  } else {
    error "hydrangea_acq_macros: [plain_name $inst] is neither a partition nor a context bank"
  }
}
if {[lsort [dict keys $partitions]] ne {u_part0 u_part1 u_part2 u_part3}} {
  error "hydrangea_acq_macros: expected u_part0 to u_part3, found [dict keys $partitions]"
}
if {[lsort [dict keys $banks]] ne {0 1 2 3}} {
  error "hydrangea_acq_macros: expected context banks 0 to 3, found [dict keys $banks]"
}

set partition_master [[dict get $partitions u_part0] getMaster]
set partition_width  [expr {[$partition_master getWidth] / double($units)}]

set x0 $west_strip
set x1 [expr {$x0 + $partition_width + $channel}]
set region_left  [expr {$x1 + $partition_width}]
set region_right [expr {$die_width - 2 * $partition_width - $channel}]
set x2 $region_right
set x3 [expr {$x2 + $partition_width + $channel}]

foreach {name x orientation} [list u_part0 $x0 MY u_part1 $x1 MY u_part2 $x2 R0 u_part3 $x3 R0] {
  place_macro -macro_name $name -location [list $x 0.0] -orientation $orientation -exact
  [dict get $partitions $name] setPlacementStatus FIRM
}
if {$region_right - $region_left < 100.0} {
  error "hydrangea_acq_macros: the top region is only [expr {$region_right - $region_left}] um wide"
}

# ----------------------------------------------------------------------------
# Context banks
# ----------------------------------------------------------------------------
# Banks 0 and 1 form the upper pair, 2 and 3 the lower. In each pair the
# upper bank is R0 with its pins at its bottom and the lower one MX with its
# pins at its top, so the pins face each other across the controllers.
set bank_master [[dict get $banks 0] getMaster]
set bank_width  [expr {[$bank_master getWidth] / double($units)}]
set bank_height [expr {[$bank_master getHeight] / double($units)}]
# The stack stands 21.6 um (three global-route cells) east of the middle.
# The margin west of it carries the context traffic of u_part0 and u_part1
# as well as the west-edge signals, and with the stack centred it overflowed
# global routing by a few upright tracks a row, while the east margin did not.
set stack_shift 21.6
set bank_left   [expr {round((($region_left + $region_right - $bank_width) / 2 + $stack_shift) / $site_width) * $site_width}]

# The capture band above the stack is sized from the capture unit's cell
# area at 65% density; the control band below takes the rest, since the
# scheduler, convergence check and AHB slave are several times larger. The
# pin gap of each pair (bank_gap) carries some 280 bank pins out to the
# controllers and the sides: at 12 rows its tracks overflowed in global
# routing, so it takes 18 rows, paid for by the denser capture band.
set capture_area 0.0
set control_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($units * $units)}]
  set name_plain [plain_name $inst]
  if {[string match {u_capture.*} $name_plain]} {
    set capture_area [expr {$capture_area + $area}]
  } elseif {[regexp {^u_(scheduler|converge|ahb_regs|config_cdc|status_cdc|reset_sync)\.} $name_plain]} {
    set control_area [expr {$control_area + $area}]
  }
}
set region_width   [expr {$region_right - $region_left}]
set capture_height [expr {ceil($capture_area / (0.65 * $region_width) / $row_height) * $row_height}]
set stack_top      [expr {$core_top - $capture_height}]

# The stack is built down from the capture band. Each bank's pin edge lies
# 1.5 um outside a line of the global-route grid (gcells of 15 Metal2
# tracks from the die's origin), so that its pins fall in a gcell that is
# mostly clear of the bank. With a pin edge just inside a gcell over the
# bank, global routing found one vertical track there and overflowed along
# every pin edge of the stack.
set gcell      [expr {15 * $site_width}]
set pin_offset 1.5
proc grid_below {value offset} {
  upvar gcell gcell
  return [expr {floor(($value - $offset) / $gcell) * $gcell + $offset}]
}

set bank0 [grid_below [expr {$stack_top - $bank_height}] [expr {-$pin_offset}]]
set bank1 [expr {[grid_below [expr {$bank0 - $bank_gap}] $pin_offset] - $bank_height}]
set bank2 [grid_below [expr {$bank1 - $pair_gap - $bank_height}] [expr {-$pin_offset}]]
set bank3 [expr {[grid_below [expr {$bank2 - $bank_gap}] $pin_offset] - $bank_height}]
set stack_bottom $bank3

set control_height [expr {$stack_bottom - $core_bottom}]
puts [format "hydrangea_acq_macros: capture band %.1f um for %.0f um2, control band %.1f um for %.0f um2" \
  $capture_height $capture_area $control_height $control_area]
if {$control_area > 0.7 * $control_height * $region_width} {
  error "hydrangea_acq_macros: the control band is over 70% full; widen the top region"
}

set bank_places [list 0 $bank0 R0 1 $bank1 MX 2 $bank2 R0 3 $bank3 MX]

foreach {bank y orientation} $bank_places {
  set inst [dict get $banks $bank]
  place_macro -macro_name [$inst getName] -location [list $bank_left $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set left   [expr {[$box xMin] / double($units)}]
  set right  [expr {[$box xMax] / double($units)}]
  set bottom [expr {[$box yMin] / double($units)}]
  set top    [expr {[$box yMax] / double($units)}]
  if {$orientation eq "R0"} {
    create_blockage -region [list [expr {$left - $side_keepout}] [expr {$bottom - $pin_keepout}] \
                                  [expr {$right + $side_keepout}] [expr {$top + $side_keepout}]]
  } else {
    create_blockage -region [list [expr {$left - $side_keepout}] [expr {$bottom - $side_keepout}] \
                                  [expr {$right + $side_keepout}] [expr {$top + $pin_keepout}]]
  }
}

# ----------------------------------------------------------------------------
# Unit regions
# ----------------------------------------------------------------------------
# Inclusive regions keep each unit in its band of the top region during
# global placement; they are released after it. A margin along the
# region's edges and the die's edges stays outside them for the port
# buffers and the interface to the partitions, which belong to no unit.
set margin 20.0
set left   [expr {$region_left + $margin}]
set right  [expr {$region_right - $margin}]
set unit_regions [dict create \
  capture [list [list $left [expr {$stack_top + $side_keepout}] $right [expr {$core_top - $margin}]] \
                {u_capture.*}] \
  context [list [list $left [expr {$stack_bottom - $side_keepout}] $right [expr {$stack_top + $side_keepout}]] \
                {u_context.*}] \
  control [list [list $left [expr {$core_bottom + $margin}] $right [expr {$stack_bottom - $side_keepout}]] \
                {u_scheduler.* u_converge.* u_ahb_regs.* u_config_cdc.* u_status_cdc.* u_reset_sync.*}]]

dict for {name definition} $unit_regions {
  lassign $definition box patterns
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {expr {round($value * $units)}}] left bottom right top
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name_plain [plain_name $inst]
    foreach pattern $patterns {
      if {[string match $pattern $name_plain]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "hydrangea_acq_macros: region $name holds $members cells"
  if {$members == 0} {
    error "hydrangea_acq_macros: no cells found for region $name"
  }
}
