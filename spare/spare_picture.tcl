# ============================================================================
# spare_picture.tcl
# Picture of a level with its spare groups marked
# ============================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($units)}}]

# Routing is left out, so that the spare cells stand out among the cells.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
select -type Inst -name "spare_*" -highlight 0
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
