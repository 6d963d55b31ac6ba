# ============================================================================
# hydrangea_acq_rows.tcl
# Rows cut around the partitions, banks and edge bands
# ============================================================================

# The kit needs no tap cells. Rows stop one site short of each partition, so
# that the channels keep their rows for repeaters; the banks' keep-outs are
# placement blockages of their own.
cut_rows -halo_width_x 0.96 -halo_width_y 3.78

# The edge bands, as high as the partitions' own (eight rows), carry the
# supply rails and hold no row.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set band  [expr {round(8 * 3.78 * $units)}]

set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [$die yMin] + $band || [$box yMax] > [$die yMax] - $band} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "hydrangea_acq_rows: $removed row pieces removed in the edge bands"
