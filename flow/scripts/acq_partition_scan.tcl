# ============================================================================
# acq_partition_scan.tcl
# Partition chain segments stitched by location
# ============================================================================

# Runs after global placement. The scan flops are split by height into two
# halves of equal count: the north half (lane 0) forms segment 0 from
# scan_in[0] to scan_out[0], the south half (lane 1) segment 1. Each runs in
# stripes and ends at the stripe nearest its scan output, since the top
# times the output on to its own port across the block, while the input
# comes from a lockup latch half a cycle early. The whole partition hangs on
# one clock tree, the root gate's and lanes' gated clocks included, so a
# segment needs no lockup latch. The reset register was never swapped and
# stays out.

source [file join [file dirname [info script]] release_regions.tcl]
source [file join [file dirname [info script]] scan_procs.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set stripe 22.68

# ----------------------------------------------------------------------------
# Halves
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lmap entry [lsort -integer -decreasing -index 1 $flops] {lindex $entry 0}]
set half [expr {([llength $flops] + 1) / 2}]
set halves [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]

# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------
foreach segment {0 1} {
  set scan_in  [$block findBTerm "scan_in\[$segment\]"]
  set scan_out [$block findBTerm "scan_out\[$segment\]"]
  set box [$scan_out getBBox]
  set start [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]

  set members [lindex $halves $segment]
  set seconds [scan_second_stages $members]
  set order [lreverse [scan_order [lmap inst $members {expr {$inst in [dict values $seconds] ? [continue] : $inst}}] $start $stripe]]

  # The segment ends on the flop with a reset that is nearest its end, so
  # that the scan output is known once the partition is reset.
  for {set at [expr {[llength $order] - 1}]} {$at >= 0} {incr at -1} {
    set inst [lindex $order $at]
    if {[scan_has_reset $inst] && ![dict exists $seconds $inst] && ![scan_first_stage $inst]} break
  }
  if {$at < 0} {
    error "acq_partition_scan: segment $segment has no flop with a reset"
  }
  set order [concat [lreplace $order $at $at] [list $inst]]
  set order [scan_pair_synchronizers $order $seconds]

  set last [scan_link [scan_buffer_input $scan_in scan_in_buffer_$segment] $order]
  scan_drive_port $scan_out $last scan_out_buffer_$segment
  puts "acq_partition_scan: segment $segment holds [llength $order] flops"
}

# The global placement is kept as DEF too, for tools that cannot read the
# database.
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
