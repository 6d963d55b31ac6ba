# ============================================================================
# scan_swap.tcl
# Flops swapped to scan flops after the floorplan
# ============================================================================

# Each flop becomes the scan flop of the same drive, under its own name and
# with its own connections, and its scan enable joins the scan_en port. The
# scan inputs stay open until the chains are stitched after global
# placement. The swap is made here in the database, because the tool's own
# scan replacement crashes on this kit once the grid is built.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

set swapped 0
set kept    {}
set matched {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sg13g2_df(\w+)$} [$master getName] -> suffix]} continue

  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern $plain]} {
      set skip 1
      dict incr matched $pattern
    }
  }
  if {$skip} {
    lappend kept $plain
    continue
  }

  set twin [$db findMaster sg13g2_sdf$suffix]
  if {$twin eq "NULL"} {
    error "scan_swap: [$master getName] of $plain has no scan twin"
  }

  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}

foreach pattern $excluded {
  if {![dict exists $matched $pattern]} {
    error "scan_swap: SCAN_EXCLUDE pattern $pattern matches no flop"
  }
}
puts "scan_swap: $swapped flops swapped, kept out: [join $kept {, }]"

# ----------------------------------------------------------------------------
# Test enables of the clock gates
# ----------------------------------------------------------------------------
# Synthesis ties the test enable of the clock gates that it infers low, and
# the flops behind them would get no clock while the chains shift. Every
# clock gate whose test enable does not already come from scan_en gets it.
source [file join [file dirname [info script]] scan_procs.tcl]

set gates [lmap inst [$block getInsts] {expr {[string match sg13g2_slgcp* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set joined 0
foreach inst $gates {
  set enable [$inst findITerm SCE]
  set net [$enable getNet]
  set source ""
  while {$net ne "NULL" && $source eq ""} {
    foreach bterm [$net getBTerms] {
      set source [$bterm getName]
    }
    if {$source ne ""} break
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} break
    set pass [scan_pass_input [$driver getInst]]
    if {![llength $pass] || [lindex $pass 1]} break
    set net [[lindex $pass 0] getNet]
  }
  if {$source eq "scan_en"} continue
  set old_net [$enable getNet]
  $enable disconnect
  $enable connect $scan_enable
  incr joined

  # the tie cell that held it low, and buffers behind it, go once they
  # drive nothing
  set net $old_net
  while {$net ne "NULL"} {
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    if {$loads || [llength [$net getBTerms]]} break
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    odb::dbNet_destroy $net
    set net NULL
    if {$driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      odb::dbInst_destroy $driver
    } elseif {[llength [scan_pass_input $driver]]} {
      set net [[lindex [scan_pass_input $driver] 0] getNet]
      odb::dbInst_destroy $driver
    }
  }
}
puts "scan_swap: $joined clock gates get their test enable from scan_en"
