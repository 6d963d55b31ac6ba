# ============================================================================
# metal_eco.tcl
# Metal-only ECO of a routed level on its spare cells
# ============================================================================

# The plan's connections are made on the routed database. No cell is added,
# removed, moved or resized. Only the nets whose connections change are
# routed, on the plan's layers, and every other net keeps its wires.

set out $::env(METAL_OUT)
file mkdir $out

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow scripts corner_spef.tcl]

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(METAL_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(METAL_START)
set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(METAL_SDC)
set_propagated_clock [all_clocks]

set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Corner parasitics and slack
proc corner_timing {tag} {
  global out
  extract_parasitics -ext_model_file $::env(METAL_RULES)
  write_spef $out/$tag.nominal.spef
  foreach corner {slow fast} scale [list $::env(METAL_CAP_SLOW) $::env(METAL_CAP_FAST)] {
    write_corner_spef $out/$tag.nominal.spef $scale $out/$tag.$corner.spef
    read_spef -corner $corner $out/$tag.$corner.spef
  }
  file delete $out/$tag.nominal.spef
  set setup [worst_slack -max -scene slow]
  set hold  [expr {min([worst_slack -min -scene slow], [worst_slack -min -scene fast])}]
  puts [format "metal_eco: %-6s setup %.3f ns, hold %.3f ns" $tag $setup $hold]
  return [list $setup $hold]
}

lassign [corner_timing before] setup_before hold_before
set point_ports [split $::env(METAL_POINTS)]
report_checks -path_delay max -scene slow -to [get_ports $point_ports] -format full_clock_expanded \
  > $out/point_before.rpt

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
proc find {kind name} {
  set item [[ord::get_db_block] find$kind $name]
  if {$item eq "NULL"} {
    error "metal_eco: no [string tolower $kind] $name"
  }
  return $item
}

global_route -start_incremental

set changed {}
set freed {}
set used {}
set plan_in [open $::env(METAL_PLAN)]
foreach line [split [read $plan_in] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line \t]
  switch [lindex $fields 0] {
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    use {
      lassign $fields - name master group
      set inst [find Inst $name]
      if {[[$inst getMaster] getName] ne $master} {
        error "metal_eco: $name is a [[$inst getMaster] getName], the plan wants $master"
      }
      $inst setDoNotTouch 0
      lappend used $inst
    }
    free {
      lassign $fields - name pin tie
      set iterm [[find Inst $name] findITerm $pin]
      if {[[$iterm getNet] getName] ne $tie} {
        error "metal_eco: $name/$pin is not on $tie"
      }
      $iterm disconnect
    }
    connect {
      lassign $fields - name pin net
      [[find Inst $name] findITerm $pin] connect [find Net $net]
    }
    move {
      lassign $fields - name pin from to
      set iterm [[find Inst $name] findITerm $pin]
      if {[[$iterm getNet] getName] ne $from} {
        error "metal_eco: $name/$pin is not on $from"
      }
      $iterm disconnect
      $iterm connect [find Net $to]
    }
    changed {
      lappend changed [find Net [lindex $fields 1]]
    }
    freed {
      lappend freed [find Net [lindex $fields 1]]
    }
    default {
      error "metal_eco: cannot read plan line: $line"
    }
  }
}
close $plan_in
foreach inst $used {
  $inst setDoNotTouch 1
}
puts "metal_eco: [llength $used] spare cells used, [llength $changed] nets change, [llength $freed] tie nets freed"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
# A changed net loses its wires, which must lie below the plan's lowest
# frozen layer so that those masks keep every shape.
set frozen_layers [split $::env(METAL_FROZEN_LAYERS)]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set routed_nets [concat $changed $freed]
foreach net $routed_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      if {[[$via getTopLayer] getName] in $frozen_layers} {
        error "metal_eco: [$net getName] has a via to [[$via getTopLayer] getName], a frozen layer"
      }
    } elseif {[[$shape getTechLayer] getName] in $frozen_layers} {
      error "metal_eco: [$net getName] has wire on [[$shape getTechLayer] getName], a frozen layer"
    }
  }
  odb::dbWire_destroy $wire
}

# Every other routed net is made special for the route, with its shapes
# copied as special wires and its own wire set aside, so that the router
# cannot move it, and gets that wire back afterwards.
set routed_names [lmap net $routed_nets {$net getName}]
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
  if {[$net getName] in $routed_names} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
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
  lappend held [list $net $wire]
}
puts "metal_eco: [llength $held] routed nets held, [llength $routed_nets] nets routed"

set_routing_layers -signal $::env(METAL_LAYERS)
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route {*}$::env(METAL_ROUTE_ARGS) -output_drc $out/route_drc.rpt
if {[file exists $out/route_drc.rpt] && [file size $out/route_drc.rpt] > 0} {
  error "metal_eco: the router left violations, see $out/route_drc.rpt"
}

foreach pair $held {
  lassign $pair net wire
  $net destroySWires
  $net clearSpecial
  foreach iterm [$net getITerms] {
    $iterm clearSpecial
  }
  $wire attach $net
}
puts "metal_eco: [llength $held] nets have their own wires back"

# the routed nets' layers
set on_layer {}
foreach net $routed_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "metal_eco: [$net getName] has no wire after the route"
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[$via getTopLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer in $frozen_layers} {
      error "metal_eco: [$net getName] was routed on $layer, a frozen layer"
    }
    dict incr on_layer $layer
  }
}
puts "metal_eco: shapes of the routed nets by layer: $on_layer"

# the whole layout, every net with its own wire
detailed_route -check_only -output_drc $out/check_drc.rpt
if {[file exists $out/check_drc.rpt] && [file size $out/check_drc.rpt] > 0} {
  error "metal_eco: the router's check finds violations, see $out/check_drc.rpt"
}
if {[check_antennas] > 0} {
  error "metal_eco: antenna violations"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    error "metal_eco: $name is new"
  }
  if {[dict get $start_places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    puts "metal_eco: moved or resized $name"
    incr moved
  }
}
puts "metal_eco: [llength [$block getInsts]] cells, [dict size $start_places] at the start; $moved moved or resized"
if {$moved > 0 || [llength [$block getInsts]] != [dict size $start_places]} {
  error "metal_eco: the cells of the start changed"
}

lassign [corner_timing after] setup_after hold_after
report_checks -path_delay max -scene slow -to [get_ports $point_ports] -format full_clock_expanded \
  > $out/point_after.rpt
report_checks -path_delay min -scene fast -to [get_ports $point_ports] -format full_clock_expanded \
  > $out/point_hold_after.rpt
report_checks -path_delay max -scene slow -group_path_count 5 > $out/setup_after.rpt
report_checks -path_delay min -scene fast -group_path_count 5 > $out/hold_after.rpt

write_db  $::env(METAL_RESULT).odb
write_def $::env(METAL_RESULT).def
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(METAL_RESULT).v
puts [format "metal_eco: setup %.3f -> %.3f ns, hold %.3f -> %.3f ns" $setup_before $setup_after $hold_before $hold_after]
