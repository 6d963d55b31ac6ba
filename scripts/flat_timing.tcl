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
source [file join [file dirname [info script]] parasitics.tcl]
if {[catch {
  set parasitics [read_flat_design $libs $::env(FLAT_NETLISTS) $::env(FLAT_TOP_SPEF) $::env(FLAT_PARTITION_SPEF)]
} message]} {
  fail "cannot read the design: $message"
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
