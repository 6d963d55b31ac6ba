# ============================================================================
# stage_summary.tcl
# Cells, utilization and slack of a stage at both corners
# ============================================================================

# Procedure only. Utilization counts standard cells other than fill and
# macros over the core, with hardened partitions left out of both, as the
# placement report does.
proc stage_summary {stage} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  set cell_area      0.0
  set macro_area     0.0
  set partition_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($units * $units)}]
    if {[$master getName] eq "acq_partition"} {
      set partition_area [expr {$partition_area + $area}]
    } elseif {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && ![string match sg13g2_fill* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($units * $units) - $partition_area}]

  set lines [list \
    [format "%-22s %s"   design                [$block getName]] \
    [format "%-22s %s"   stage                 $stage] \
    [format "%-22s %d"   cells                 $cells] \
    [format "%-22s %.0f" cell_area_um2         $cell_area] \
    [format "%-22s %.2f" utilization_pct       [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]]
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    lappend lines \
      [format "%-22s %.3f" setup_ws_${scene}_ns  [worst_slack -max -scene $scene]] \
      [format "%-22s %.3f" setup_tns_${scene}_ns [total_negative_slack -max -scene $scene]] \
      [format "%-22s %.3f" hold_ws_${scene}_ns   [worst_slack -min -scene $scene]] \
      [format "%-22s %.3f" hold_tns_${scene}_ns  [total_negative_slack -min -scene $scene]]
  }

  set summary [open $::env(REPORTS_DIR)/${stage}_summary.txt w]
  puts $summary [join $lines \n]
  close $summary
  puts [join $lines \n]

  report_checks -path_delay max -scene slow -group_path_count 5 -fields {fanout capacitance slew} \
    > $::env(REPORTS_DIR)/${stage}_setup_paths.rpt
  report_checks -path_delay min -scene fast -group_path_count 5 -fields {fanout capacitance slew} \
    > $::env(REPORTS_DIR)/${stage}_hold_paths.rpt
  report_clock_skew -setup > $::env(REPORTS_DIR)/${stage}_clock_skew.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::env(REPORTS_DIR)/${stage}_electrical.rpt
}
