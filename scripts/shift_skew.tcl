# ============================================================================
# shift_skew.tcl
# clk to hclk port skew that mode shift tolerates
# ============================================================================

proc fail {message} {
  puts "FAIL shift-skew $::corner: $message"
  exit 1
}

set corner $::env(SKEW_CORNER)
set limit  $::env(SKEW_LIMIT_NS)
if {![string is double -strict $limit] || $limit < 0} {
  fail "the limit '$limit' is not a skew in ns"
}
set libs $::env(SKEW_LIBS)
foreach file [concat $libs $::env(SKEW_NETLISTS) $::env(SKEW_TOP_SDC) $::env(SKEW_PARTITION_SDC)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] parasitics.tcl]
if {[catch {
  set parasitics [read_flat_design $libs $::env(SKEW_NETLISTS) $::env(SKEW_TOP_SPEF) $::env(SKEW_PARTITION_SPEF)]
} message]} {
  fail "cannot read the design: $message"
}

# ----------------------------------------------------------------------------
# Shift constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(SKEW_TOP_SDC)
set_propagated_clock [all_clocks]
foreach clock {clk hclk} {
  if {[get_clocks -quiet $clock] eq ""} {
    fail "the shift constraints define no clock $clock"
  }
}

# ----------------------------------------------------------------------------
# Paths between the two clocks
# ----------------------------------------------------------------------------
# Returns the endpoint count and the worst path of one clock pair and check.
proc crossing {from to delay} {
  set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
              -group_path_count 1000000 -endpoint_path_count 1]
  set worst {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      fail "no slack from the timer for a path from $from to $to ($slack)"
    }
    if {$worst eq "" || $slack < [dict get $worst slack]} {
      set start [get_property $end startpoint]
      if {[catch {get_property [get_cells -of_objects $start] ref_name} cell]} {
        set cell port
      }
      set worst [dict create slack $slack start [get_full_name $start] cell $cell \
                   end [get_full_name [get_property $end endpoint]]]
    }
  }
  return [list [llength $ends] $worst]
}

# Worst slack over all four sets, with its path.
proc worst_crossing {} {
  set worst {}
  foreach {from to} {clk hclk hclk clk} {
    foreach delay {max min} {
      lassign [crossing $from $to $delay] count path
      if {$count == 0} continue
      if {$worst eq "" || [dict get $path slack] < [dict get $worst slack]} {
        set worst [dict merge $path [dict create from $from to $to delay $delay]]
      }
    }
  }
  return $worst
}

set check_name {max setup min hold}
foreach {from to} {clk hclk hclk clk} {
  foreach delay {max min} {
    lassign [crossing $from $to $delay] count path
    if {$count == 0} {
      fail "no $from to $to path has a [dict get $check_name $delay] check in mode shift"
    }
    set worst($from,$to,$delay) $path
    set counts($from,$to,$delay) $count
    report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
      -format full_clock_expanded -digits 3
  }
  puts [format "shift-skew %s: %s to %s: %d setup and %d hold endpoints" $corner $from $to \
    $counts($from,$to,max) $counts($from,$to,min)]
}

# ----------------------------------------------------------------------------
# Tolerated skew
# ----------------------------------------------------------------------------
# A clock that arrives s later at its port adds s to the setup slack and
# takes s from the hold slack of the paths it captures, and the reverse for
# the paths it launches. There is no common clock path between the two
# trees, so the relation is exact. Figures are given rounded down to 1 ps.
set tolerated {}
foreach {later earlier} {clk hclk hclk clk} {
  set setup $worst($later,$earlier,max)
  set hold  $worst($earlier,$later,min)
  if {[dict get $setup slack] <= [dict get $hold slack]} {
    set binding [dict merge $setup [dict create check setup from $later to $earlier]]
    set other   [dict merge $hold  [dict create check hold from $earlier to $later]]
  } else {
    set binding [dict merge $hold  [dict create check hold from $earlier to $later]]
    set other   [dict merge $setup [dict create check setup from $later to $earlier]]
  }
  set skew [dict get $binding slack]
  dict set tolerated $later $skew
  set allowed($later) [expr {floor($skew * 1000) / 1000}]
  puts [format "shift-skew %s: %s after %s: %.3f ns, bound by %s %s to %s from %s (%s) to %s, slack %.4f ns;\
    %s %s to %s from %s to %s, slack %.4f ns" $corner $later $earlier $allowed($later) \
    [dict get $binding check] [dict get $binding from] [dict get $binding to] [dict get $binding start] \
    [dict get $binding cell] [dict get $binding end] $skew \
    [dict get $other check] [dict get $other from] [dict get $other to] [dict get $other start] \
    [dict get $other end] [dict get $other slack]]
}

# ----------------------------------------------------------------------------
# Rerun with the skew applied
# ----------------------------------------------------------------------------
# The later clock gets the tolerated skew as source latency: the worst path
# between the clocks must then just pass, and fail 1 ps beyond it.
foreach {later earlier} {clk hclk hclk clk} {
  set skew [dict get $tolerated $later]
  set passing $allowed($later)
  set figures {}
  foreach latency [list $passing [expr {$passing + 0.001}]] {
    set_clock_latency -source $latency [get_clocks $later]
    set path [worst_crossing]
    set slack [dict get $path slack]
    set beyond [expr {$latency > $passing}]
    if {abs($slack - ($skew - $latency)) > 0.0002 || ($beyond ? $slack >= 0 : $slack < 0)} {
      fail [format "with %s %.3f ns after %s the worst clk/hclk slack is %.4f ns, not %.4f ns" \
        $later $latency $earlier $slack [expr {$skew - $latency}]]
    }
    lappend figures [format "%.3f ns gives %+.4f ns (%s %s to %s at %s)" $latency $slack \
      [dict get $check_name [dict get $path delay]] [dict get $path from] [dict get $path to] [dict get $path end]]
    if {$beyond} {
      report_checks -from [get_clocks [dict get $path from]] -to [get_clocks [dict get $path to]] \
        -path_delay [dict get $path delay] -format full_clock_expanded -digits 4
    }
  }
  unset_clock_latency -source [get_clocks $later]
  puts "shift-skew $corner: rerun with $later as source latency: [join $figures {, }]"
}

# ----------------------------------------------------------------------------
# Partition alone
# ----------------------------------------------------------------------------
if {[catch {
  link_design acq_partition
  read_sdc $::env(SKEW_PARTITION_SDC)
} message]} {
  fail "cannot time acq_partition alone: $message"
}
set partition_clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {[llength $partition_clocks] != 1} {
  fail "acq_partition has the clocks [join $partition_clocks {, }] in mode shift, and crossings inside it are not measured"
}
puts "shift-skew $corner: acq_partition alone has one clock in mode shift ($partition_clocks), so no clk/hclk path lies inside it"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set figures [format "clk may lag hclk by %.3f ns and hclk may lag clk by %.3f ns at the ports, limit %.3f ns;\
  parasitics %s" $allowed(clk) $allowed(hclk) $limit [join $parasitics ", "]]
set short {}
foreach {later earlier} {clk hclk hclk clk} {
  if {[dict get $tolerated $later] < $limit} {
    lappend short [format "%s after %s: %.3f ns" $later $earlier $allowed($later)]
  }
}
if {[llength $short] > 0} {
  fail [format "%s below the limit of %.3f ns" [join $short ", "] $limit]
}
puts "PASS shift-skew $corner: $figures"
