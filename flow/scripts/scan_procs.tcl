# ============================================================================
# scan_procs.tcl
# Chain ordering and tracing shared by both levels
# ============================================================================

# Procedures only; the stitching hooks, the chain list and the floorplan
# check source this file. Everything is found in the database by its
# connections, so the procedures work on a placed DEF as on the flow's
# database.

# ----------------------------------------------------------------------------
# Cells on the way
# ----------------------------------------------------------------------------
# Cells that pass a signal unchanged (buffers and delay cells) or inverted,
# and the clock gates, with the input that a trace follows.
proc scan_pass_input {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|dlygate|dlya|clkbuf)} $master]} {
    return [list [$inst findITerm A] 0]
  }
  if {[regexp {^sg13g2_(inv|clkinv)} $master]} {
    return [list [$inst findITerm A] 1]
  }
  if {[regexp {^sg13g2_(s?lgcp)} $master]} {
    return [list [$inst findITerm CLK] 0]
  }
  return {}
}

proc scan_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_plain {object} {
  return [string map {\\ {}} [$object getName]]
}

# ----------------------------------------------------------------------------
# Clock source
# ----------------------------------------------------------------------------
# The port that clocks a pin, traced back through buffers, inverters and
# clock gates; empty if the trace ends elsewhere.
proc scan_clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set pass [scan_pass_input [$driver getInst]]
    if {![llength $pass]} {
      return ""
    }
    set net [[lindex $pass 0] getNet]
  }
  return ""
}

# The clock pin of a chain element: a flop's CLK, a latch's GATE_N, a
# block's clk.
proc scan_clock_pin {inst} {
  foreach pin {CLK GATE_N GATE clk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# A flop whose reset pin comes from a reset net rather than a tie cell.
proc scan_has_reset {inst} {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$reset getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Serpentine through horizontal stripes, starting at the stripe nearest
# the start point and at the stripe's end nearest it.
proc scan_order {insts start stripe_um} {
  if {![llength $insts]} {
    return {}
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set stripe [expr {$stripe_um * $units}]
  lassign $start start_x start_y
  set start_x [expr {$start_x * $units}]
  set start_y [expr {$start_y * $units}]

  set items {}
  set bottom 1e18
  set top   -1e18
  set left   1e18
  set right -1e18
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    lappend items [list $inst $x $y]
    set bottom [expr {min($bottom, $y)}]
    set top    [expr {max($top, $y)}]
    set left   [expr {min($left, $x)}]
    set right  [expr {max($right, $x)}]
  }
  set from_bottom [expr {abs($start_y - $bottom) <= abs($start_y - $top)}]
  set from_left   [expr {abs($start_x - $left) <= abs($start_x - $right)}]

  set keyed {}
  foreach item $items {
    lassign $item inst x y
    set band [expr {int(($from_bottom ? $y - $bottom : $top - $y) / $stripe)}]
    set along [expr {$from_left ? $x - $left : $right - $x}]
    if {$band % 2} {
      set along [expr {-$along}]
    }
    lappend keyed [list $band $along $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------
# The synchronizer wrappers name their flops stage1 and stage2. Each second
# stage is taken out before the flops are ordered and put back right after
# its first stage, so that a first stage feeds nothing but its own second
# stage, in the chain as in function, and never ends a chain.
proc scan_first_stage {inst} {
  return [regexp {sync\.stage1\$} [scan_plain $inst]]
}

# The second stage of each first stage among the flops, by first stage.
proc scan_second_stages {insts} {
  set by_name {}
  foreach inst $insts {
    dict set by_name [scan_plain $inst] $inst
  }
  set seconds {}
  foreach inst $insts {
    if {![scan_first_stage $inst]} continue
    set first [scan_plain $inst]
    set prefix [string range $first 0 [expr {[string first stage1 $first] - 1}]]
    set second {}
    dict for {name candidate} $by_name {
      if {[string match "${prefix}stage2\$*" $name]} {
        set second $candidate
      }
    }
    if {$second eq ""} {
      error "scan_second_stages: no second stage for $first"
    }
    dict set seconds $inst $second
  }
  return $seconds
}

proc scan_pair_synchronizers {order seconds} {
  set paired {}
  foreach inst $order {
    lappend paired $inst
    if {[dict exists $seconds $inst]} {
      lappend paired [dict get $seconds $inst]
    }
  }
  return $paired
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# A cell of the chain, placed at a point in microns; detailed placement
# makes it legal.
proc scan_new_cell {master name point} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign $point x y
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc scan_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[scan_plain $inst]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# Links the flops in order from a net and returns the net of the last Q.
proc scan_link {net order} {
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    set net [scan_output_net $inst Q]
  }
  return $net
}

# A lockup latch after the net, open while its clock is low, so that the
# next element takes the data half a cycle after this one has launched it.
proc scan_lockup {net clock_net name point} {
  set latch [scan_new_cell sg13g2_dllrq_1 $name $point]
  set tie [scan_new_cell sg13g2_tiehi ${name}_tie $point]
  set high [odb::dbNet_create [ord::get_db_block] ${name}_reset_b]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect $net
  [$latch findITerm GATE_N] connect $clock_net
  return [scan_output_net $latch Q]
}

# A buffer at a scan input pin, so that the pin meets no logic; the layout
# flow buffers the functional ports only. Returns the buffer's output net.
proc scan_buffer_input {bterm name} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $port_net
  }
  set box [$bterm getBBox]
  set buffer [scan_new_cell sg13g2_buf_2 $name \
    [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]]
  set net [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
  return $net
}

# Drives a scan output port from the net by a buffer at the pin. The tie
# cell that held the port low, and buffers in between, go.
proc scan_drive_port {bterm net name} {
  set port_net [$bterm getNet]
  set current $port_net
  while {1} {
    set driver NULL
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      odb::dbInst_destroy $inst
      break
    }
    set pass [scan_pass_input $inst]
    if {![llength $pass]} {
      error "scan_drive_port: [$bterm getName] is driven by [scan_plain $inst] ($master)"
    }
    set current [[lindex $pass 0] getNet]
    odb::dbInst_destroy $inst
    set loads [llength [lmap iterm [$current getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    if {$loads || [llength [$current getBTerms]]} break
  }
  set box [$bterm getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set buffer [scan_new_cell sg13g2_buf_2 $name \
    [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  return $buffer
}

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
# Follows a chain from a scan input port (or any net) through buffers to
# the next element: a scan flop's SCD, a latch's D or a block's scan_in
# pin, and on from its output, until a scan_out port. Returns the elements
# as {instance pin inversions} and the port that ends the chain; an error
# tells where a chain forks or breaks.
proc scan_next {net} {
  set found {}
  set ends {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue head]
    lassign $head current inversions
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend ends [list [$bterm getName] $inversions]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list $inst $pin $inversions]
      } elseif {[string match sg13g2_sdf* [$master getName]] && $pin eq "SCD"} {
        lappend found [list $inst $pin $inversions]
      } elseif {[string match sg13g2_dl* [$master getName]] && $pin eq "D"} {
        lappend found [list $inst $pin $inversions]
      } else {
        set pass [scan_pass_input $inst]
        if {[llength $pass] && [lindex $pass 0] eq $iterm} {
          set output [scan_output $inst]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$inversions + [lindex $pass 1]}]]
          }
        }
      }
    }
  }
  return [list $found $ends]
}

proc scan_trace {start_net} {
  set block [ord::get_db_block]
  set elements {}
  set net $start_net
  set visited {}
  while {1} {
    lassign [scan_next $net] found ends
    if {[llength $found] + [llength $ends] != 1} {
      set names [lmap item $found {format "%s/%s" [scan_plain [lindex $item 0]] [lindex $item 1]}]
      error "scan_trace: net [$net getName] reaches [llength $found] elements and [llength $ends] scan outputs ($names [lmap end $ends {lindex $end 0}])"
    }
    if {[llength $ends]} {
      return [list $elements [lindex $ends 0]]
    }
    lassign [lindex $found 0] inst pin inversions
    if {[dict exists $visited [$inst getName]]} {
      error "scan_trace: [scan_plain $inst] is reached twice"
    }
    dict set visited [$inst getName] 1
    lappend elements [lindex $found 0]
    if {[[$inst getMaster] isBlock]} {
      regsub {^scan_in} $pin scan_out out_pin
      set output [$inst findITerm $out_pin]
    } else {
      set output [$inst findITerm Q]
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      error "scan_trace: [scan_plain $inst] has no connected output"
    }
    set net [$output getNet]
  }
}
