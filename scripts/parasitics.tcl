# ============================================================================
# parasitics.tcl
# Flat design and parasitics of both levels
# ============================================================================

# Returns the number of driver pins that have loads and no parasitics. A
# driver without loads (an SRAM's unused data bit) needs none.
proc unannotated_loaded_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
    error "cannot read the parasitic annotation report"
  }
  set loaded {}
  foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "cannot find driver $name of the parasitic annotation report"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend loaded $name
    }
  }
  return $loaded
}

# Links the top with the partitions' netlists and reads each level's
# parasitics, the partition's once for each copy. A placed level has none
# and is timed with pin loads alone. Returns a word for each level, which
# the callers' verdict lines give; errors go to the caller.
proc read_flat_design {libs netlists top_spef partition_spef} {
  foreach lib $libs {
    read_liberty $lib
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design hydrangea_acq

  set parasitics {}
  foreach {level spef paths} [list top $top_spef {{}} partition $partition_spef {u_part0 u_part1 u_part2 u_part3}] {
    if {$spef eq ""} {
      lappend parasitics "$level none"
      continue
    }
    if {![file readable $spef]} {
      error "cannot read $spef"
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
  set bare_nets [unannotated_loaded_drivers]
  if {[lsearch $parasitics "* none"] < 0 && [llength $bare_nets] > 0} {
    error "[llength $bare_nets] loaded nets have no parasitics, such as [lrange $bare_nets 0 2]"
  }
  return $parasitics
}
