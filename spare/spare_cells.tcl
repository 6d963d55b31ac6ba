# ============================================================================
# spare_cells.tcl
# Spare cell groups on a routed level
# ============================================================================

# Each group of the plan is placed at its centre on sites that fill held,
# with every other cell locked. Its inputs are tied low through tie cells,
# its outputs stay open, and only the tie nets are routed. The clock tree
# and every functional net keep their wires.

set out $::env(SPARE_OUT)
file mkdir $out

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow scripts corner_spef.tcl]

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(SPARE_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(SPARE_START)
set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(SPARE_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SPARE_LAYERS)

set start_cells [llength [$block getInsts]]
set start_places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Corner parasitics and slack, before and after
proc corner_timing {tag} {
  global out
  extract_parasitics -ext_model_file $::env(SPARE_RULES)
  write_spef $out/$tag.nominal.spef
  foreach corner {slow fast} scale [list $::env(SPARE_CAP_SLOW) $::env(SPARE_CAP_FAST)] {
    write_corner_spef $out/$tag.nominal.spef $scale $out/$tag.$corner.spef
    read_spef -corner $corner $out/$tag.$corner.spef
  }
  file delete $out/$tag.nominal.spef
  set setup [worst_slack -max -scene slow]
  set hold  [expr {min([worst_slack -min -scene slow], [worst_slack -min -scene fast])}]
  puts [format "spare_cells: %-6s setup %.3f ns, hold %.3f ns" $tag $setup $hold]
  return [list $setup $hold]
}

lassign [corner_timing before] setup_before hold_before


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
proc master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare_cells: no master $name"
  }
  return $master
}

set mix {}
foreach {name count} $::env(SPARE_MIX) {
  lappend mix [master $name] $count
}
set tie_master [master $::env(SPARE_TIE)]
set tie_pin ""
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
    set tie_pin [$mterm getName]
  }
}
set fanout $::env(SPARE_TIE_FANOUT)

global_route -start_incremental

set groups {}
set spares {}
set ties   {}
set plan_in [open $::env(SPARE_PLAN)]
foreach line [split [read $plan_in] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line \t] group unit x_um y_um kinds
  set x [expr {round($x_um * $units)}]
  set y [expr {round($y_um * $units)}]

  set members {}
  set inputs  {}
  foreach {master count} $mix {
    # a corridor narrower than the flop gets the gates alone
    if {$kinds eq "gates" && [$master isSequential]} continue
    for {set k 0} {$k < $count} {incr k} {
      set kind [string map {sg13g2_ ""} [$master getName]]
      set inst [odb::dbInst_create $block $master ${group}_${kind}_$k]
      lappend members $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
  }

  # one tie cell for every few inputs, within the library's fanout limit
  set tie_count [expr {([llength $inputs] + $fanout - 1) / $fanout}]
  set per_tie   [expr {([llength $inputs] + $tie_count - 1) / $tie_count}]
  for {set k 0} {$k < $tie_count} {incr k} {
    set tie [odb::dbInst_create $block $tie_master ${group}_tie_$k]
    set net [odb::dbNet_create $block ${group}_low_$k]
    [$tie findITerm $tie_pin] connect $net
    foreach iterm [lrange $inputs [expr {$k * $per_tie}] [expr {($k + 1) * $per_tie - 1}]] {
      $iterm connect $net
    }
    lappend members $tie
    lappend ties $tie
  }

  foreach inst $members {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
  }
  lappend spares {*}[lrange $members 0 end-$tie_count]
  lappend groups [list $group $unit $members [list $x $y]]
}
close $plan_in
puts "spare_cells: [llength $groups] groups, [llength $spares] spare cells and [llength $ties] tie cells made"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Fill comes out, and every other cell is locked, so the legalizer moves
# only the new cells onto free sites. A spare flop needs 35 free sites in a
# row, which fill taken out around the centres alone did not leave.
remove_fillers

# Clock wires and the wires at the level's pins are never moved, so sites
# under their Metal1, Via1 and Metal2 near the groups are blocked while the
# new cells find their places.
set centres [lmap group $groups {[lindex $group 2 0] getLocation}]
set reach [expr {60 * $units}]

# With SPARE_WHOLE_SHAPES at 1 a wire is tested by its whole extent, so that
# a long wire that starts beyond the reach still blocks the sites that it
# crosses near a centre. Without it only a shape's lower left corner is
# tested, as for release 1.3's partition, which is rebuilt that way.
set whole_shapes [expr {[info exists ::env(SPARE_WHOLE_SHAPES)] && $::env(SPARE_WHOLE_SHAPES)}]
set low_layers {Metal1 Via1 Metal2}
set blockages {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![llength [$net getBTerms]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      if {[[$via getBottomLayer] getName] ni $low_layers} continue
    } elseif {[[$shape getTechLayer] getName] ni $low_layers} {
      continue
    }
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    foreach centre $centres {
      lassign $centre cx cy
      if {$whole_shapes} {
        set near [expr {$x0 < $cx + $reach && $x1 > $cx - $reach && $y0 < $cy + $reach && $y1 > $cy - $reach}]
      } else {
        set near [expr {abs($cx - $x0) < $reach && abs($cy - $y0) < $reach}]
      }
      if {$near} {
        lappend blockages [odb::dbBlockage_create $block [expr {$x0 - $units / 2}] $y0 [expr {$x1 + $units / 2}] $y1]
        break
      }
    }
  }
}
puts "spare_cells: [llength $blockages] placement blockages under held wires"

set new_cells {}
foreach group $groups {
  foreach inst [lindex $group 2] {
    dict set new_cells [$inst getName] 1
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
check_placement

set spread [expr {$::env(SPARE_SPREAD_UM) * $units}]
foreach group $groups {
  lassign $group name unit members centre
  lassign $centre cx cy
  foreach inst $members {
    lassign [$inst getLocation] x y
    if {abs($x - $cx) + abs($y - $cy) > $spread} {
      error "spare_cells: [$inst getName] landed [expr {(abs($x - $cx) + abs($y - $cy)) / $units}] um from its centre"
    }
  }
}

# ----------------------------------------------------------------------------
# Routing of the tie nets
# ----------------------------------------------------------------------------
# Where the router leaves a violation, the nets that it names lose their
# wires and are routed again.
proc route_new {} {
  global out held
  set held_names [lmap entry $held {lindex $entry 2}]
  set report $out/route_drc.rpt
  file delete $report
  detailed_route {*}$::env(SPARE_ROUTE_ARGS) -output_drc $report
  for {set pass 0} {$pass < 3 && [file exists $report] && [file size $report] > 0} {incr pass} {
    set nets {}
    set input [open $report]
    foreach line [split [read $input] \n] {
      if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
        foreach source $sources {
          if {[regexp {^net:(.+)$} $source -> name] && $name ni $nets && $name ni $held_names} {
            lappend nets $name
          }
        }
      }
    }
    close $input
    # Violations on held wires alone are left to the check of the whole
    # layout once every net has its own wire back.
    if {![llength $nets]} {
      puts "spare_cells: the router's last violations lie on held wires alone"
      return
    }
    puts "spare_cells: routing [llength $nets] nets again for router violations"
    global_route -start_incremental
    foreach name $nets {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    file delete $report
    detailed_route {*}$::env(SPARE_ROUTE_ARGS) -output_drc $report
  }
  if {[file exists $report] && [file size $report] > 0} {
    error "spare_cells: the router left violations, see $report"
  }
}

# The router moves wires of routed nets to make way for new ones. Every
# routed net of the start is therefore made special for the route, with its
# shapes copied as special wires and its own wire set aside, and gets that
# wire back afterwards. Signal nets with wire on Metal1, Via1 or Metal2 over
# a new cell would shut its pins in, and are left free to move; clock nets
# and the nets at the level's pins are always held.
set bin [expr {20 * $units}]
set new_boxes {}
foreach inst [concat $spares $ties] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $units / 2}]
  set y0 [$box yMin]
  set x1 [expr {[$box xMax] + $units / 2}]
  set y1 [$box yMax]
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      dict lappend new_boxes $bx,$by [list $x0 $y0 $x1 $y1]
    }
  }
}

proc over_new_cell {x0 y0 x1 y1} {
  global bin new_boxes
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $new_boxes $bx,$by]} continue
      foreach box [dict get $new_boxes $bx,$by] {
        lassign $box a0 b0 a1 b1
        if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
          return 1
        }
      }
    }
  }
  return 0
}

set low_layers {Metal1 Via1 Metal2}
set freed {}
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set blocking 0
  if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
    set blocking -1
  }
  $shapes begin $wire
  while {$blocking == 0 && [$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      if {[[$via getBottomLayer] getName] ni $low_layers} continue
    } elseif {[[$shape getTechLayer] getName] ni $low_layers} {
      continue
    }
    set blocking [over_new_cell [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  if {$blocking > 0} {
    lappend freed $net
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  lappend held [list $net $wire [$net getName]]
}
set freed_pins  [llength [lmap net $freed {expr {[llength [$net getBTerms]] ? 1 : [continue]}}]]
set freed_clock [llength [lmap net $freed {expr {[$net getSigType] eq "CLOCK" ? 1 : [continue]}}]]
puts "spare_cells: [llength $held] routed nets held, [llength $freed] over new cells left free\
  ($freed_pins at the pins, $freed_clock clock nets)"
set freed_out [open $out/freed_nets.txt w]
puts $freed_out [join [lmap net $freed {$net getName}] \n]
close $freed_out

global_route -end_incremental
route_new
foreach pair $held {
  lassign $pair net wire
  $net destroySWires
  $net clearSpecial
  foreach iterm [$net getITerms] {
    $iterm clearSpecial
  }
  $wire attach $net
}
puts "spare_cells: [llength $held] nets have their own wires back"

# the whole layout, every net with its own wire
detailed_route -check_only -output_drc $out/check_drc.rpt
if {[file exists $out/check_drc.rpt] && [file size $out/check_drc.rpt] > 0} {
  error "spare_cells: the router's check finds violations, see $out/check_drc.rpt"
}
if {[check_antennas] > 0} {
  error "spare_cells: antenna violations"
}

filler_placement $::env(SPARE_FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set moved 0
set moved_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} continue
  if {[dict get $start_places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
    lappend moved_names $name
  }
}
puts "spare_cells: [llength [$block getInsts]] cells with fill, $start_cells at the start; $moved start cells moved or resized"
foreach name $moved_names {
  puts "spare_cells: moved $name"
}
if {$moved > 0} {
  error "spare_cells: $moved cells of the start moved"
}

lassign [corner_timing after] setup_after hold_after
report_checks -path_delay max -scene slow -group_path_count 5 > $out/setup_after.rpt
report_checks -path_delay min -scene fast -group_path_count 5 > $out/hold_after.rpt

# the group table: centre of its cells and their count
set table [open $out/groups.tsv w]
puts $table "# group\tunit\tx_um\ty_um\tspares\tties"
foreach group $groups {
  lassign $group name unit members centre
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $members]
  set tie_count [llength [lsearch -all -glob [lmap inst $members {$inst getName}] *_tie_*]]
  puts $table [format "%s\t%s\t%.2f\t%.2f\t%d\t%d" $name $unit \
    [expr {$sum_x / $count / $units}] [expr {$sum_y / $count / $units}] [expr {$count - $tie_count}] $tie_count]
}
close $table

write_db  $::env(SPARE_RESULT).odb
write_def $::env(SPARE_RESULT).def
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SPARE_RESULT).v
