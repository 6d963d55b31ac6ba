# ============================================================================
# current_density.tcl
# Supply grid currents of one level at the scaled load
# ============================================================================

proc fail {message} {
  puts "FAIL current-density $::level: $message"
  exit 1
}

set level $::env(EM_LEVEL)
if {$level ni {acq_partition hydrangea_acq}} {
  fail "unknown level"
}
set names {EM_LEFS EM_DEF EM_LIBS EM_SDC EM_SAIF EM_POWER EM_SRAM EM_VOLTAGE EM_LEAST_ANNOTATED_PCT EM_SCALE EM_OUT}
if {$level eq "hydrangea_acq"} {
  lappend names EM_PARTITION_DEF
}
foreach name $names {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set inputs [concat $::env(EM_LEFS) $::env(EM_DEF) $::env(EM_LIBS) $::env(EM_SDC) $::env(EM_SAIF) $::env(EM_POWER) \
              $::env(EM_SRAM) $::env(EM_SPEF)]
if {$level eq "hydrangea_acq"} {
  lappend inputs $::env(EM_PARTITION_DEF)
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
set scale $::env(EM_SCALE)
if {![string is double -strict $scale] || $scale < 1.0} {
  fail "EM_SCALE $scale is no load factor of 1 or more"
}
set out $::env(EM_OUT)
file delete -force $out
file mkdir $out

# ----------------------------------------------------------------------------
# Cell power by copy
# ----------------------------------------------------------------------------
set cells_power [dict create]
set input [open $::env(EM_POWER)]
foreach line [split [read $input] \n] {
  lassign [split $line \t] key value
  if {[regexp {^(u_part[0-3])_cells_total_w$} $key -> copy]} {
    if {![string is double -strict $value]} {
      fail "cannot read $line in $::env(EM_POWER)"
    }
    dict set cells_power $copy $value
  }
}
close $input
if {[dict size $cells_power] != 4} {
  fail "$::env(EM_POWER) gives the cell power of [dict size $cells_power] partition copies, not 4"
}

# ----------------------------------------------------------------------------
# SRAM power from the access count
# ----------------------------------------------------------------------------
# As in the IR check, every SRAM draws its counted access power and leakage
# from the workload run, since the power analysis prices an access at about
# a tenth of its energy.
set run workload
set columns {run instance macro writes reads clock_edges access_w leakage_w window_ps}
set input [open $::env(EM_SRAM)]
set header [split [gets $input] \t]
if {$header ne $columns} {
  fail "the SRAM access count $::env(EM_SRAM) has the columns [join $header ,], not [join $columns ,]"
}
set counted [dict create]
set windows {}
set number 1
while {[gets $input line] >= 0} {
  incr number
  set fields [split $line \t]
  lassign $fields name instance macro writes reads edges access leakage window
  set parsed [expr {[llength $fields] == [llength $columns] && $instance ne "" &&
                     [string is wide -strict $window] && $window > 0}]
  foreach value [list $writes $reads $edges $access $leakage] {
    if {![string is double -strict $value] || $value < 0} {
      set parsed 0
    }
  }
  if {!$parsed} {
    fail "cannot parse line $number of the SRAM access count $::env(EM_SRAM): $line"
  }
  if {$name ne $run} {
    continue
  }
  if {[dict exists $counted $instance]} {
    fail "the SRAM access count $::env(EM_SRAM) gives $instance twice for run $run"
  }
  dict set counted $instance [expr {$access + $leakage}]
  if {$window ni $windows} {
    lappend windows $window
  }
}
close $input
if {[dict size $counted] == 0} {
  fail "the SRAM access count $::env(EM_SRAM) has no row for run $run"
}

set input [open $::env(EM_SAIF)]
set head [read $input 4096]
close $input
if {![regexp {\(TIMESCALE\s+1ps\s*\)} $head] || ![regexp {\(DURATION\s+(\d+)\s*\)} $head -> duration]} {
  fail "cannot read the window of $::env(EM_SAIF)"
}
if {$windows ne [list $duration]} {
  fail "run $run of the SRAM access count spans [join $windows ", "] ps, the activity $duration ps"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set parasitics none
if {[catch {
  foreach lef $::env(EM_LEFS) {
    read_lef $lef
  }
  read_def $::env(EM_DEF)
  foreach lib $::env(EM_LIBS) {
    read_liberty $lib
  }
  read_sdc $::env(EM_SDC)
  if {$::env(EM_SPEF) ne ""} {
    read_spef $::env(EM_SPEF)
    set parasitics extracted
  }
} message]} {
  fail "cannot read the design: $message"
}
if {$parasitics eq "extracted"} {
  set_propagated_clock [all_clocks]
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# SRAMs of this level, and the lane buffers of a partition copy
set level_srams {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend level_srams [string map {\\ {}} [$inst getName]]
  }
}
if {$level eq "acq_partition"} {
  set lane_srams $level_srams
} else {
  set lane_srams {}
  set input [open $::env(EM_PARTITION_DEF)]
  set components 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*COMPONENTS\s} $line]} {
      set components 1
    } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
      break
    } elseif {$components && [regexp {^\s*-\s+(\S+)\s+RM_IHPSG13_} $line -> name]} {
      lappend lane_srams [string map {\\ {}} $name]
    }
  }
  close $input
}
if {[llength $level_srams] == 0 || [llength $lane_srams] == 0} {
  fail "found [llength $level_srams] SRAMs in $::env(EM_DEF) and [llength $lane_srams] lane buffers in a partition"
}

# A copy draws its cells' power and its lane buffers' counted power.
set copy_power [dict create]
dict for {copy cells} $cells_power {
  set sum 0.0
  foreach sram $lane_srams {
    if {![dict exists $counted $copy/$sram]} {
      fail "SRAM $copy/$sram has no row for run $run in the SRAM access count $::env(EM_SRAM)"
    }
    set sum [expr {$sum + [dict get $counted $copy/$sram]}]
  }
  dict set copy_power $copy [expr {$cells + $sum}]
}

# The partition is analysed with its busiest copy's activity and SRAMs.
set busiest [lindex [lsort -real -decreasing -stride 2 -index 1 $copy_power] 0]
set fixed [dict create]
foreach sram $level_srams {
  set key [expr {$level eq "acq_partition" ? "$busiest/$sram" : $sram}]
  if {![dict exists $counted $key]} {
    fail "SRAM $key has no row for run $run in the SRAM access count $::env(EM_SRAM)"
  }
  dict set fixed $sram [dict get $counted $key]
}
if {$level eq "hydrangea_acq"} {
  set fixed [dict merge $fixed $copy_power]
}

# ----------------------------------------------------------------------------
# Activity and load
# ----------------------------------------------------------------------------
set scope [expr {$level eq "acq_partition" ? "hydrangea_acq_tb/dut/$busiest" : "hydrangea_acq_tb/dut"}]
read_saif -scope $scope $::env(EM_SAIF)

sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  fail "cannot read the activity annotation report: $annotation"
}
set coverage [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
if {$coverage < $::env(EM_LEAST_ANNOTATED_PCT)} {
  fail [format "activity on %.1f%% of pins from scope %s" $coverage $scope]
}

# Every instance is given its scaled power, so that the grid draws exactly
# the figures written to the load table.
set scene [sta::parse_scene {}]
set loads [open $out/loads.tsv w]
puts $loads "instance\tpower_w"
set load_total 0.0
set found 0
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  if {[dict exists $fixed $name]} {
    set power [dict get $fixed $name]
    incr found
  } else {
    set power [lindex [sta::instance_power $inst $scene] 3]
  }
  if {$power <= 0.0} continue
  set power [expr {$scale * $power}]
  if {[catch {set_pdnsim_inst_power -inst $name -power $power} message]} {
    fail "cannot set the power of $name: $message"
  }
  puts $loads [format "%s\t%.6e" $name $power]
  set load_total [expr {$load_total + $power}]
}
close $loads
if {$found != [dict size $fixed]} {
  fail "only $found of [join [dict keys $fixed] ", "] are instances of $::env(EM_DEF)"
}
puts [format "current-density %s: %.3f mW at %s x full load, activity of %s, %.1f%% of pins annotated, parasitics %s" \
  $level [expr {$load_total * 1e3}] $scale [expr {$level eq "acq_partition" ? $busiest : "every copy"}] $coverage \
  $parasitics]

# ----------------------------------------------------------------------------
# Supply nets and their sources
# ----------------------------------------------------------------------------
# The same feeds as the IR check: a partition at both ends of each
# TopMetal1 stripe of its supply pins, the top at its six TopMetal2 taps.
set voltage $::env(EM_VOLTAGE)
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies $net
  }
}
if {[llength $supplies] == 0} {
  fail "no supply net in $::env(EM_DEF)"
}

set file [open $out/supplies.tsv w]
puts $file "net\ttype"
foreach net $supplies {
  puts $file "[$net getName]\t[$net getSigType]"
}
close $file

set manifest [open $out/nets.tsv w]
puts $manifest "net\ttype\tvoltage_v\tsupply_v\tsources\tunits_per_um\tpower_w\tresistors"
foreach net $supplies {
  set name [$net getName]
  set type [$net getSigType]
  set net_voltage [expr {$type eq "POWER" ? $voltage : 0.0}]
  set sources {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        if {$level eq "acq_partition" && $layer eq "TopMetal1"} {
          set width [expr {[$box dx] / double($units)}]
          lappend sources [list $x [expr {[$box yMin] / double($units) + $width / 2}] $width]
          lappend sources [list $x [expr {[$box yMax] / double($units) - $width / 2}] $width]
        } elseif {$level eq "hydrangea_acq" && $layer eq "TopMetal2"} {
          set size [expr {max([$box dx], [$box dy]) / double($units)}]
          lappend sources [list $x [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}] $size]
        }
      }
    }
  }
  if {$level eq "hydrangea_acq" && [llength $sources] != 6} {
    fail "$name has [llength $sources] TopMetal2 taps, not 6"
  }
  if {[llength $sources] == 0} {
    fail "$name has no supply pin to feed"
  }
  set file [open $out/$name.vsrc w]
  foreach source $sources {
    puts $file [format "%.3f, %.3f, %.3f, %.3f" {*}$source $net_voltage]
  }
  close $file
  set_pdnsim_net_voltage -net $name -voltage $net_voltage

  # --------------------------------------------------------------------------
  # Grid analysis with currents
  # --------------------------------------------------------------------------
  sta::redirect_string_begin
  set status [catch {analyze_power_grid -net $name -vsrc $out/$name.vsrc -voltage_file $out/$name.voltage.csv \
                       -enable_em -em_outfile $out/$name.em.csv} message]
  set report [sta::redirect_string_end]
  puts $report
  if {$status} {
    fail "the grid analysis of $name failed: $message"
  }
  if {![regexp {Total power\s*:\s*(\S+)\s*W} $report -> drawn] || ![string is double -strict $drawn]} {
    fail "cannot read the total power of the grid analysis of $name"
  }
  if {abs($drawn - $load_total) > 0.01 * $load_total} {
    fail [format "the grid analysis of %s draws %.3f mW, not the %.3f mW set" $name [expr {$drawn * 1e3}] \
      [expr {$load_total * 1e3}]]
  }
  if {![regexp {Number of resistors\s*:\s*(\d+)} $report -> resistors]} {
    fail "the grid analysis of $name reports no current analysis"
  }
  if {![file exists $out/$name.em.csv]} {
    fail "the grid analysis of $name wrote no current file"
  }

  # --------------------------------------------------------------------------
  # Metal of the net
  # --------------------------------------------------------------------------
  # Wires and via enclosures of the grid, each via's cuts, and the pin
  # shapes of every instance and port on the net, in database units.
  set file [open $out/$name.metal.tsv w]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        puts $file [format "wire\t%s\t%d\t%d\t%d\t%d" [[$sbox getTechLayer] getName] \
          [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      lassign [$sbox getViaXY] via_x via_y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "CUT"} {
          puts $file [format "cut\t%s\t%.1f\t%.1f" [$layer getName] \
            [expr {$via_x + ([$box xMin] + [$box xMax]) / 2.0}] [expr {$via_y + ([$box yMin] + [$box yMax]) / 2.0}]]
        } else {
          puts $file [format "wire\t%s\t%d\t%d\t%d\t%d" [$layer getName] [expr {$via_x + [$box xMin]}] \
            [expr {$via_y + [$box yMin]}] [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]]
        }
      }
    }
  }

  # Pin shapes are moved into place by each instance's orientation.
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
      fail "[$inst getName] is placed $orient"
    }
    set box [$inst getBBox]
    set width [$master getWidth]
    set height [$master getHeight]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] left bottom right top
        if {$orient in {MY R180}} {
          lassign [list [expr {$width - $right}] [expr {$width - $left}]] left right
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {$height - $top}] [expr {$height - $bottom}]] bottom top
        }
        puts $file [format "pin\t%s\t%d\t%d\t%d\t%d\t%s\t%s\t%s" [$layer getName] [expr {[$box xMin] + $left}] \
          [expr {[$box yMin] + $bottom}] [expr {[$box xMin] + $right}] [expr {[$box yMin] + $top}] \
          [$inst getName] [[$iterm getMTerm] getName] [$master getType]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $file [format "pin\t%s\t%d\t%d\t%d\t%d\t-\t%s\tPORT" [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]]
      }
    }
  }
  close $file

  puts $manifest [format "%s\t%s\t%.3f\t%.3f\t%d\t%d\t%.6e\t%d" $name $type $net_voltage $voltage [llength $sources] \
    $units $load_total $resistors]
  flush $manifest
  puts "current-density $level: $name analysed, $resistors resistors from [llength $sources] sources"
}
close $manifest
