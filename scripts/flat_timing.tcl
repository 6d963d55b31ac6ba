# ============================================================================
# flat_timing.tcl
# Setup and hold across both levels at one corner
# ============================================================================

proc fail {message} {
  puts "FAIL flat-timing $::corner: $message"
  exit 1
}

set corner $::env(FLAT_CORNER)
if {$corner ni {slow fast}} {
  fail "unknown corner"
}
set libs [expr {$corner eq "slow" ? $::env(FLAT_SLOW_LIBS) : $::env(FLAT_FAST_LIBS)}]
foreach file [concat $libs $::env(FLAT_NETLISTS) $::env(FLAT_SDC)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {[catch {
  foreach lib $libs {
    read_liberty $lib
  }
  foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
  }
  link_design hydrangea_acq
} message]} {
  fail "cannot read the design: $message"
}

# Parasitics of each level; a placed level has none and is timed with pin
# loads alone, which the verdict line says.
set parasitics {}
foreach {level variable paths} {top FLAT_TOP_SPEF {{}} partition FLAT_PARTITION_SPEF {u_part0 u_part1 u_part2 u_part3}} {
  set spef $::env($variable)
  if {$spef eq ""} {
    lappend parasitics "$level none"
    continue
  }
  if {![file readable $spef]} {
    fail "cannot read $spef"
  }
  foreach path $paths {
    if {$path eq ""} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }
  lappend parasitics "$level extracted"
}

# Every loaded net of a level with parasitics must have them.
source [file join [file dirname [info script]] parasitics.tcl]
set bare_nets [unannotated_loaded_drivers]
if {[lsearch $parasitics "* none"] < 0 && [llength $bare_nets] > 0} {
  fail "[llength $bare_nets] loaded nets have no parasitics, such as [lrange $bare_nets 0 2]"
}

# The clock trees are built, so the SDC's port budgets count from the mean
# arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no slack from the timer ($setup_wns, $hold_wns)"
  }
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

set figures [format "setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns; parasitics %s" \
  $setup_wns $setup_tns $hold_wns $hold_tns [join $parasitics ", "]]
puts "flat-timing $corner: $figures"
set setup_margin [expr {[info exists ::env(FLAT_SETUP_MARGIN)] ? $::env(FLAT_SETUP_MARGIN) : 0}]
set hold_margin  [expr {[info exists ::env(FLAT_HOLD_MARGIN)] ? $::env(FLAT_HOLD_MARGIN) : 0}]
if {$setup_wns < $setup_margin || $hold_wns < $hold_margin} {
  fail "$figures, below the margins of $setup_margin ns and $hold_margin ns"
}
puts "PASS flat-timing $corner: $figures"
