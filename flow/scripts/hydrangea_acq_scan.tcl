# ============================================================================
# hydrangea_acq_scan.tcl
# Top-level chain segments stitched by location
# ============================================================================

# Runs after global placement. Chain k runs from scan_in[k] through the
# top's own segment k, a lockup latch and segment k mod 2 of partition
# k div 2, whose scan output the RTL already joins to scan_out[k]. The
# top's flops are shared out so that all eight segments hold the same
# count, since the partitions' segments do too. The clk flops are split by
# x, the western part for the chains into u_part0 and u_part1, and then by
# height, so that each segment keeps to a band of the top region. The hclk
# flops, west half and east half, form the second part of segments 0 and 1,
# between a lockup latch on clk and one on hclk. Each segment so begins on
# clk, as its scan input port is timed.

source [file join [file dirname [info script]] release_regions.tcl]
source [file join [file dirname [info script]] scan_procs.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set stripe 22.68
set latch_offset 5.0
set chains 8

proc location {inst} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

proc sorted {insts index} {
  set keyed [lmap inst $insts {list $inst [lindex [location $inst] $index]}]
  return [lmap entry [lsort -real -index 1 $keyed] {lindex $entry 0}]
}

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set seconds [scan_second_stages $flops]
set by_clock [dict create clk {} hclk {}]
foreach inst $flops {
  if {$inst in [dict values $seconds]} continue
  set clock [scan_clock_source [$inst findITerm CLK]]
  if {![dict exists $by_clock $clock]} {
    error "hydrangea_acq_scan: [scan_plain $inst] is clocked from '$clock'"
  }
  dict lappend by_clock $clock $inst
}

# ----------------------------------------------------------------------------
# Shares
# ----------------------------------------------------------------------------
# A first stage counts twice, since its second stage follows it.
proc take {insts count seconds} {
  set taken {}
  set weight 0
  while {$weight < $count && [llength $insts]} {
    set insts [lassign $insts inst]
    lappend taken $inst
    incr weight [expr {[dict exists $seconds $inst] ? 2 : 1}]
  }
  return [list $taken $insts $weight]
}

set total [llength $flops]
set hclk_flops [sorted [dict get $by_clock hclk] 0]
set hclk_weight [expr {[llength $hclk_flops] + [llength [lmap inst $hclk_flops {expr {[dict exists $seconds $inst] ? $inst : [continue]}}]]}]
lassign [take $hclk_flops [expr {($hclk_weight + 1) / 2}] $seconds] first_half rest first_weight
set hclk_parts [list $first_half $rest]
set hclk_weights [list $first_weight [expr {$hclk_weight - $first_weight}]]

set clk_counts {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set size [expr {$total / $chains + ($chain < $total % $chains)}]
  if {$chain < 2} {
    set size [expr {$size - [lindex $hclk_weights $chain]}]
  }
  if {$size < 0} {
    error "hydrangea_acq_scan: the hclk flops overfill segment $chain"
  }
  lappend clk_counts $size
}

set clk_flops [sorted [dict get $by_clock clk] 0]
lassign [take $clk_flops [tcl::mathop::+ {*}[lrange $clk_counts 0 3]] $seconds] west east
set clk_parts {}
foreach group [list [sorted $west 1] [sorted $east 1]] first {0 4} {
  for {set chain $first} {$chain < $first + 4} {incr chain} {
    if {$chain == $first + 3} {
      lappend clk_parts $group
    } else {
      lassign [take $group [lindex $clk_counts $chain] $seconds] part group
      lappend clk_parts $part
    }
  }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set clock_nets [dict create clk [[$block findBTerm clk] getNet] hclk [[$block findBTerm hclk] getNet]]

for {set chain 0} {$chain < $chains} {incr chain} {
  set partition [$block findInst u_part[expr {$chain / 2}]]
  set partition_pin [$partition findITerm "scan_in\[[expr {$chain % 2}]\]"]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set box [$scan_in getBBox]
  set point [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]

  # the RTL feeds the partition straight from the port
  $partition_pin disconnect
  set net [scan_buffer_input $scan_in scan_in_buffer_$chain]
  set count 0
  set clock ""

  set members [lindex $clk_parts $chain]
  if {[llength $members]} {
    set order [scan_pair_synchronizers [scan_order $members $point $stripe] $seconds]
    set net [scan_link $net $order]
    set point [location [lindex $order end]]
    set clock clk
    incr count [llength $order]
  }

  if {$chain < 2} {
    if {$clock ne ""} {
      set net [scan_lockup $net [dict get $clock_nets clk] scan_lockup_${chain}_clk $point]
    }
    set members [lindex $hclk_parts $chain]
    set order [scan_pair_synchronizers [scan_order $members $point $stripe] $seconds]
    set net [scan_link $net $order]
    set clock hclk
    incr count [llength $order]
  }

  # A clk latch stands just off the partition's pin, so the long way to it
  # lies ahead of the latch. An hclk latch stays by the last hclk flop, so
  # that hclk reaches the AHB slave alone.
  if {$clock eq "hclk"} {
    lassign [location [lindex $order end]] latch_x pin_y
  } else {
    lassign [$partition_pin getAvgXY] found pin_x pin_y
    if {!$found} {
      error "hydrangea_acq_scan: no place for [scan_plain $partition]/scan_in"
    }
    set pin_x [expr {$pin_x / double($units)}]
    set pin_y [expr {$pin_y / double($units)}]
    set middle [lindex [location $partition] 0]
    set latch_x [expr {$pin_x > $middle ? $pin_x + $latch_offset : $pin_x - $latch_offset}]
  }
  set net [scan_lockup $net [dict get $clock_nets $clock] scan_lockup_$chain [list $latch_x $pin_y]]
  $partition_pin connect $net
  puts "hydrangea_acq_scan: chain $chain holds $count top flops before [scan_plain $partition]/scan_in\[[expr {$chain % 2}]\]"
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# Left to the repair, the tree of scan_en began at its west-edge pin and
# branched in the channel west of u_part1, and each branch took its own
# corridor track over u_part1 (110 buffers of scan_en stood in that channel
# once the inferred clock gates joined it, and global routing overflowed
# there). One buffer at the top region's west edge, level with the pin, now
# drives every scan flop and clock gate of the top, so that the net from the
# pin crosses the corridor once and the tree below stays in the region. The
# partitions' scan_en pins stay on the pin's net.
set scan_en_net [[$block findBTerm scan_en] getNet]

# The loads behind synthesis's buffers on scan_en, which go
set leaves {}
set partition_pins {}
set tree {}
set queue [list [list $scan_en_net 0]]
while {[llength $queue]} {
  set queue [lassign $queue head]
  lassign $head net inversions
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pass [scan_pass_input $inst]
    if {[[$inst getMaster] isBlock]} {
      lappend partition_pins $iterm
    } elseif {[llength $pass] && [lindex $pass 0] eq $iterm && ![string match *lgcp* [[$inst getMaster] getName]]} {
      lappend tree $inst
      lappend queue [list [[scan_output $inst] getNet] [expr {$inversions + [lindex $pass 1]}]]
    } elseif {$inversions % 2} {
      error "hydrangea_acq_scan: [scan_plain $inst] takes scan_en inverted"
    } else {
      lappend leaves $iterm
    }
  }
}
foreach inst $tree {
  set output_net [[scan_output $inst] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
foreach iterm $partition_pins {
  $iterm disconnect
  $iterm connect $scan_en_net
}

set region_west 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "acq_partition" && [$inst getOrient] eq "MY"} {
    set region_west [expr {max($region_west, [[$inst getBBox] xMax] / double($units))}]
  }
}
set pin_box [[$block findBTerm scan_en] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]
set scan_en_root [scan_new_cell sg13g2_buf_8 scan_enable_root [list [expr {$region_west + 10.0}] $pin_y]]
set root_net [odb::dbNet_create $block scan_enable_top]
[$scan_en_root findITerm A] connect $scan_en_net
[$scan_en_root findITerm X] connect $root_net
foreach iterm $leaves {
  $iterm disconnect
  $iterm connect $root_net
}
$scan_en_root setDoNotTouch 1
puts "hydrangea_acq_scan: scan_en reaches [llength $leaves] top loads through one buffer at x [format %.1f [expr {$region_west + 10.0}]] um, [llength $tree] buffers removed"

# The global placement is kept as DEF too, for tools that cannot read the
# database.
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
