# ============================================================================
# corner_spef.tcl
# Corner copy of a nominal SPEF
# ============================================================================

# The slow corner is timed with the maximum-RC extraction and the fast one
# with the minimum, which carry 12% more and 12% less capacitance than the
# kit's nominal rules. A SPEF's capacitance unit scales every capacitance
# in it, so a corner's copy differs from the nominal file in that one line.
proc write_corner_spef {nominal scale corner_file} {
  set input  [open $nominal]
  set output [open $corner_file w]
  set unit_seen 0
  while {[gets $input line] >= 0} {
    if {!$unit_seen && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $scale}] $unit"
      set unit_seen 1
    }
    puts $output $line
  }
  close $input
  close $output
  if {!$unit_seen} {
    error "write_corner_spef: no capacitance unit in $nominal"
  }
}
