# ============================================================================
# cts_repair.tcl
# SRAM clocks on the register tree, then repair on the built tree
# ============================================================================

source [file join [file dirname [info script]] scan_procs.tcl]
source [file join [file dirname [info script]] stage_summary.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# Each SRAM clock pin joins the nearest net of its former clock's tree that
# has room under the fanout limit of 8 and is not inverted. The leaf nets
# are mostly full, so this is often a net one level up, which clocks the
# SRAM a buffer earlier than the registers that take its read data and
# gives the read path that time.
#
# A context bank reads in 5.3 ns and has time to spare on that path, while
# its address and data inputs come from logic across the top region. Two
# banks joined a net seven levels above the leaves and their address inputs
# missed setup by up to 0.19 ns at sign-off, so a context bank joins only a
# net that also clocks registers.
set leaf_only_masters {RM_IHPSG13_1P_256x64_c2_bm_bist}

proc clocks_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![llength [scan_pass_input [$iterm getInst]]] && ![[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc tree_nets {root} {
  set nets {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue head]
    lassign $head net inversions
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set pass [scan_pass_input $inst]
      if {[llength $pass] && [lindex $pass 0] eq $iterm && ![string match *lgcp* [[$inst getMaster] getName]]} {
        lappend queue [list [[scan_output $inst] getNet] [expr {$inversions + [lindex $pass 1]}]]
      }
    }
    if {$loads < 8 && $inversions % 2 == 0} {
      lappend nets $net
    }
  }
  return $nets
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      return [list $x $y]
    }
  }
  return {}
}

set ::bank_clock_count 0
foreach entry $::macro_clock_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best {}
  set best_distance 1e18
  set leaf_only [expr {[[[$iterm getInst] getMaster] getName] in $leaf_only_masters}]
  foreach net [tree_nets $root] {
    if {$leaf_only && ![clocks_registers $net]} continue
    set location [net_driver_location $net]
    if {![llength $location]} continue
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts_repair: no net of the tree of [$root getName] has room for [scan_plain [$iterm getInst]]"
  }
  # A context bank's pin lies up to 350 um from the nearest such driver.
  # Hung on the leaf net, three banks gave its registers 0.24 ns of clock
  # slew at the typical corner, so each bank takes a buffer beside the
  # driver, which keeps the wire off the leaf net.
  if {$leaf_only} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(BANK_CLOCK_BUFFER)] \
      bank_clock_[incr ::bank_clock_count]]
    set branch [odb::dbNet_create $block bank_clock_net_$::bank_clock_count]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $branch
    $iterm connect $branch
    lassign [net_driver_location $best] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  } else {
    $iterm connect $best
  }
  puts [format "cts_repair: %s on %s, driver %.0f um away" [scan_plain [$iterm getInst]] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

stage_summary 4_cts
