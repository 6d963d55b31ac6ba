# ============================================================================
# function_eco.tcl
# Patched cones into the routed top
# ============================================================================

# The edit list names the cells of the patched netlist's changed cones, the
# new registers and the pins that move to them. This stage makes those
# cells, stitches the new registers into the scan chain of a neighbour,
# sweeps what no longer drives anything, places only the new cells and
# routes only the nets that changed. Timing, antennas and fill follow in the
# released flow's sizing ECO.

set out $::env(ECO_OUT)
file mkdir $out

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(ECO_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(ECO_LAYERS)

set start_cells [llength [$block getInsts]]
set start_names {}
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The router keeps its guides from here, and reroutes only nets whose wires
# are taken away.
global_route -start_incremental

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# Register names keep their brackets escaped, as the netlist reader stores
# them; cell and net names of the ECO have no brackets.
proc stored_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "function_eco: no instance $name"
  }
  return $inst
}

proc net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "function_eco: no net $name"
  }
  return $net
}

proc pin {inst_name pin_name} {
  set iterm [[instance $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "function_eco: no pin $inst_name/$pin_name"
  }
  return $iterm
}

proc master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "function_eco: no master $name"
  }
  return $master
}

# A new register takes its neighbour's leaf of the clock tree, or, where
# that leaf already drives the library's fanout limit of 8, the sibling
# leaf under the same parent buffer with the fewest sinks.
proc clock_leaf {net} {
  if {[llength [$net getITerms]] - 1 < 8} {
    return $net
  }
  set driver [$net getFirstOutput]
  set parent [[[$driver getInst] findITerm A] getNet]
  set best $net
  set best_loads 8
  foreach iterm [$parent getITerms] {
    if {[$iterm isOutputSignal]} continue
    set output [[$iterm getInst] findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set loads [expr {[llength [[$output getNet] getITerms]] - 1}]
    if {$loads < $best_loads} {
      set best [$output getNet]
      set best_loads $loads
    }
  }
  if {$best_loads >= 8} {
    error "function_eco: no leaf of [$parent getName] has room for another sink"
  }
  return $best
}

set created   {}
set released  {}
set touched   {}
set stitched  {}
set edits_in  [open $::env(ECO_EDITS)]
foreach line [split [read $edits_in] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line \t]
  switch [lindex $fields 0] {
    net {
      set net [odb::dbNet_create $block [lindex $fields 1]]
      dict set touched [$net getName] 1
    }
    register {
      # every register of the top is a scan flop
      set scan_master [string map {sg13g2_df sg13g2_sdf} [lindex $fields 2]]
      set inst [odb::dbInst_create $block [master $scan_master] [stored_name [lindex $fields 1]]]
      lappend created $inst
    }
    cell {
      set inst [odb::dbInst_create $block [master [lindex $fields 2]] [lindex $fields 1]]
      lappend created $inst
    }
    connect {
      lassign $fields kind inst_name pin_name net_name
      set name [expr {[string match eco_cell_* $inst_name] ? $inst_name : [stored_name $inst_name]}]
      set net [net $net_name]
      [pin $name $pin_name] connect $net
      dict set touched [$net getName] 1
    }
    connect_like {
      lassign $fields kind inst_name pin_name other other_pin
      set net [[pin [stored_name $other] $other_pin] getNet]
      if {$pin_name eq "CLK"} {
        set net [clock_leaf $net]
      }
      [pin [stored_name $inst_name] $pin_name] connect $net
      dict set touched [$net getName] 1
    }
    reconnect {
      lassign $fields kind inst_name pin_name net_name
      set iterm [pin [stored_name $inst_name] $pin_name]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        $iterm disconnect
        lappend released $old
        dict set touched [$old getName] 1
      }
      set net [net $net_name]
      $iterm connect $net
      dict set touched [$net getName] 1
    }
    scan {
      # the new register follows its neighbour in the neighbour's chain
      lassign $fields kind inst_name neighbour
      set inst  [instance [stored_name $inst_name]]
      set after [instance [stored_name $neighbour]]
      set chain_net [[$after findITerm Q] getNet]
      set next {}
      foreach iterm [$chain_net getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} {
          set next $iterm
        }
      }
      if {$next eq ""} {
        error "function_eco: the chain after $neighbour leaves no scan input to take"
      }
      $next disconnect
      [$inst findITerm SCD] connect $chain_net
      [$inst findITerm SCE] connect [[$after findITerm SCE] getNet]
      $next connect [[$inst findITerm Q] getNet]
      dict set touched [$chain_net getName] 1
      dict set touched [[[$inst findITerm Q] getNet] getName] 1
      lappend stitched "$inst_name after $neighbour"
    }
    default {
      error "function_eco: cannot read edit $line"
    }
  }
}
close $edits_in
puts "function_eco: [llength $created] cells made, [llength $stitched] registers stitched into chains"

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------
# A net that lost its last load takes its driver with it, and that driver's
# inputs are looked at in turn.
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
    incr loads
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

set swept {}
set queue [lmap net $released {$net getName}]
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [net_loads $net]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal] && [$master getType] ne "BLOCK"} {
      foreach input [$inst getITerms] {
        set input_net [$input getNet]
        if {$input_net ne "NULL" && [$input isInputSignal] && [$input_net getSigType] eq "SIGNAL"} {
          lappend queue [$input_net getName]
          dict set touched [$input_net getName] 1
        }
      }
      lappend swept "[$inst getName] [$master getName]"
      odb::dbInst_destroy $inst
    } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
      lappend swept "[$inst getName] [$master getName]"
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "function_eco: [llength $swept] cells swept"
set swept_out [open $out/swept.txt w]
puts $swept_out [join $swept \n]
close $swept_out

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the cells that it connects to, which
# is taken twice so that chains of new cells follow their ends. Fill is
# taken out around those points, every other cell is locked, and the
# legalizer finds the new cells their sites.
proc connected_centre {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
      if {[[$neighbour getMaster] isBlock]} continue
      lassign [$neighbour getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

foreach pass {1 2} {
  foreach inst $created {
    set centre [connected_centre $inst]
    if {$centre eq ""} {
      error "function_eco: [$inst getName] connects to no placed cell"
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
}

set clear [expr {round(12.0 * $units)}]
set fill_removed 0
foreach inst $created {
  lassign [$inst getLocation] x y
  foreach other [$block getInsts] {
    if {[[$other getMaster] getType] ne "CORE_SPACER"} continue
    lassign [$other getLocation] fx fy
    if {abs($fx - $x) < $clear && abs($fy - $y) < $clear} {
      odb::dbInst_destroy $other
      incr fill_removed
    }
  }
}
puts "function_eco: $fill_removed fill cells taken out"

set locked {}
foreach inst [$block getInsts] {
  if {$inst in $created} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
foreach inst $created {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  incr rerouted
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "function_eco: $rerouted nets routed again"
global_route -end_incremental
detailed_route {*}$::env(ECO_ROUTE_ARGS) -output_drc $out/route_drc.rpt

filler_placement $::env(ECO_FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_names $name]} continue
  if {[dict get $start_names $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr moved
  }
}
puts "function_eco: [llength [$block getInsts]] cells, $start_cells at the start; $moved start cells moved or resized"

write_db $::env(ECO_RESULT).odb
