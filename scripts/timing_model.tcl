# ============================================================================
# timing_model.tcl
# Flat port timing of a level, as its view states it
# ============================================================================

# The comparison gives the verdict; a run that stops leaves it no table.
proc fail {message} {
  puts "timing-model $::level $::corner: the flat run stops: $message"
  exit 1
}

set level  $::env(MODEL_LEVEL)
set corner $::env(MODEL_CORNER)
foreach file [concat $::env(MODEL_LIBS) $::env(MODEL_NETLISTS) $::env(MODEL_SPEF) $::env(MODEL_SDC)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {[catch {
  foreach lib $::env(MODEL_LIBS) {
    read_liberty $lib
  }
  foreach netlist $::env(MODEL_NETLISTS) {
    read_verilog $netlist
  }
  link_design $level
} message]} {
  fail "cannot read the design: $message"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A top reads each partition's parasitics into every copy of it.
read_spef $::env(MODEL_SPEF)
set copies {}
if {$::env(MODEL_PARTITION_SPEF) ne ""} {
  if {![file readable $::env(MODEL_PARTITION_SPEF)]} {
    fail "cannot read $::env(MODEL_PARTITION_SPEF)"
  }
  set copies [get_cells -quiet -filter "ref_name == $::env(MODEL_PARTITION)" *]
  if {![llength $copies]} {
    fail "no instance of $::env(MODEL_PARTITION) in $level"
  }
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $::env(MODEL_PARTITION_SPEF)
  }
}

source [file join [file dirname [info script]] parasitics.tcl]
set bare_nets [unannotated_loaded_drivers]
if {[llength $bare_nets] > 0} {
  fail "[llength $bare_nets] loaded nets have no parasitics, such as [lrange $bare_nets 0 2]"
}

# ----------------------------------------------------------------------------
# Boundary of the view
# ----------------------------------------------------------------------------
# As the view was written: its SDC behind the built tree, propagated
# clocks and no source latency.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The view names a clock by its port.
set clocks {}
set clock_ports {}
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  set sources [lmap source [$clock sources] {get_full_name $source}]
  if {[llength $sources] != 1} {
    fail "clock [get_name $clock] has the sources {$sources}, not one port"
  }
  lappend clocks $clock
  lappend clock_ports [lindex $sources 0]
  set clock_port([get_name $clock]) [lindex $sources 0]
}
if {![llength $clocks]} {
  fail "the SDC defines no clock"
}

set inputs  {}
set outputs [all_outputs]
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}

set table [open $::env(MODEL_OUT).part w]
foreach port [concat [all_inputs] $outputs] {
  puts $table [join [list port [get_full_name $port] [get_property $port direction]] \t]
}
foreach port [all_inputs] {
  foreach min_max {max min} {
    foreach edge {rise fall} {
      puts $table [join [list slew [get_full_name $port] $edge $min_max \
        [get_property $port slew_${min_max}_$edge]] \t]
    }
  }
}

# Path ends give seconds
proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}

proc edge_name {transition} {
  expr {$transition eq "^" ? "rise" : "fall"}
}

# Each data port is timed against one clock at a time with no delay, so
# that it switches with the clock's edge at the clock port.
proc clear_port_delays {ports} {
  foreach clock [all_clocks] {
    foreach port $ports {
      if {[get_property $port direction] eq "input"} {
        catch {unset_input_delay -clock $clock $port}
        catch {unset_input_delay -clock $clock -clock_fall $port}
      } else {
        catch {unset_output_delay -clock $clock $port}
        catch {unset_output_delay -clock $clock -clock_fall $port}
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Input checks
# ----------------------------------------------------------------------------
#   setup = data arrival - clock arrival at the register + library setup
#   hold  = clock arrival at the register - data arrival + library hold
# Both count from the edge at the clock port and take the SDC's derates but
# not its uncertainty, as the view does. A register check under a path delay
# exception keeps its real clock arrival there too. A path that such an
# exception ends outside a register has no arc in the view and is listed.
suppress_msg 3442
clear_port_delays [concat $inputs $outputs]
set checked 0
foreach clock $clocks {
  set clock_name [get_name $clock]
  set launch_time [lindex [$clock waveform] 0]
  clear_port_delays $inputs
  set_input_delay 0 -clock $clock $inputs
  foreach port $inputs {
    set port_name [get_full_name $port]
    foreach min_max {max min} {
      set check [expr {$min_max eq "max" ? "setup" : "hold"}]
      foreach data_edge {rise fall} {
        set worst {}
        foreach end [find_timing_paths -${data_edge}_from $port -path_delay $min_max \
                       -group_path_count 100000 -endpoint_path_count 1] {
          set endpoint [get_full_name [get_property $end endpoint]]
          if {[$end is_output_delay]} {
            puts $table [join [list through $port_name $clock_port($clock_name) $endpoint] \t]
            continue
          }
          if {[$end is_unconstrained] || [$end is_data_check] || [$end is_latch_check]} {
            fail "path from $port_name to $endpoint is no register check"
          }
          set capture_path [$end target_clk_path]
          if {$capture_path eq "NULL"} {
            puts $table [join [list unclocked $port_name $clock_port($clock_name) $endpoint] \t]
            continue
          }
          if {[get_name [$end endpoint_clock]] ne $clock_name} continue
          set data [ns [expr {[$end data_arrival_time] - $launch_time}]]
          set clock_delay [ns [expr {[$capture_path arrival] - [[$capture_path start_path] arrival]}]]
          set margin [ns [$end margin]]
          set crpr [ns [$end check_crpr]]
          if {$check eq "setup"} {
            set figure [expr {$data - $clock_delay - $crpr + $margin}]
          } else {
            set figure [expr {$clock_delay - $crpr + $margin - $data}]
          }
          set capture [edge_name [[$end target_clk_edge] transition]]
          if {![dict exists $worst $capture] || $figure > [lindex [dict get $worst $capture] 0]} {
            dict set worst $capture [list $figure $data $clock_delay $margin $crpr $endpoint [$end check_role]]
          }
        }
        dict for {capture values} $worst {
          lassign $values figure data clock_delay margin crpr endpoint role
          puts $table [join [list input $port_name $clock_port($clock_name) $capture $check $data_edge \
            [format %.6f $figure] [format %.6f $data] $clock_delay $margin $crpr $endpoint $role] \t]
          incr checked
        }
      }
    }
    if {$port_name eq $::env(MODEL_EXAMPLE)} {
      report_checks -from $port -path_delay min_max -format full_clock_expanded -digits 5
    }
  }
}
clear_port_delays $inputs

# ----------------------------------------------------------------------------
# Clock to output
# ----------------------------------------------------------------------------
# The view's delay arcs carry no on-chip variation, because the level above
# derates them as it does any cell, so these arrivals are taken without the
# SDC's derates. The load is the SDC's on the port.
unset_timing_derate

set driven 0
foreach clock $clocks {
  set clock_name [get_name $clock]
  lassign [$clock waveform] rise_time fall_time
  clear_port_delays $outputs
  set_output_delay 0 -clock $clock $outputs
  foreach port $outputs {
    set port_name [get_full_name $port]
    set net [get_nets -quiet -of_objects $port]
    set net_cap [expr {$net eq "" ? 0 : [get_property $net capacitance]}]
    set load [format %.6f [expr {[sta::port_ext_pin_cap $port max] * 1e12}]]
    foreach launch {rise fall} {
      set edge_time [ns [expr {$launch eq "rise" ? $rise_time : $fall_time}]]
      foreach min_max {max min} {
        foreach data_edge {rise fall} {
          set ends [find_timing_paths -${launch}_from $clock -${data_edge}_to $port -path_delay $min_max \
                      -group_path_count 1 -endpoint_path_count 1]
          if {![llength $ends]} continue
          set end [lindex $ends 0]
          set start [get_property $end startpoint]
          if {[get_property $start is_port]} {
            puts $table [join [list through [get_full_name $start] $clock_port($clock_name) $port_name] \t]
            continue
          }
          set figure [expr {[ns [$end data_arrival_time]] - $edge_time}]
          puts $table [join [list output $port_name $clock_port($clock_name) $launch $min_max $data_edge \
            [format %.6f $figure] $load $net_cap [get_full_name $start]] \t]
          incr driven
        }
      }
    }
  }
}

puts $table end
close $table
file rename -force $::env(MODEL_OUT).part $::env(MODEL_OUT)

puts "timing-model $level $corner: $checked input checks and $driven output arrivals of\
  [llength $inputs] inputs and [llength $outputs] outputs, [llength $copies] partition copies"
