# ============================================================================
# metal_picture.tcl
# Picture of a metal-only ECO's spare cells and wires
# ============================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# used spares and the routed nets from the plan
set cells {}
set nets {}
set plan [open $::env(PICTURE_PLAN)]
foreach line [split [read $plan] \n] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    use     { lappend cells [lindex $fields 1] }
    changed { lappend nets [lindex $fields 1] }
    freed   { lappend nets [lindex $fields 1] }
  }
}
close $plan

# the area around every pin of those nets, 30 um wider each way
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $nets {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set margin [expr {30 * $units}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  {expr {$value / double($units)}}]

gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
foreach name $nets {
  select -type Net -name $name -highlight 1
}
foreach name $cells {
  select -type Inst -name $name -highlight 0
}
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
