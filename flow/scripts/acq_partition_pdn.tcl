# ============================================================================
# acq_partition_pdn.tcl
# Partition power grid on Metal5 and TopMetal1
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The TopMetal1 stripes span the core, which stops short of the edge bands
# that carry the top's rails, and their ends are the partition's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 20.0

# Every rail joins each stripe by a stacked via, and no Metal5 strap runs over
# the logic band. A strap on a rail replaces that rail's stacked vias with one
# short via array, which feeds the whole rail from a single point.
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------
# Metal5 straps cross each buffer's Metal4 supply pins: one pair over the
# periphery band at the pin edge (VDD! and VSS!) and two over the array
# (VDDARRAY! and VSS!). The north strip is R0 with its pins at the bottom,
# the south strip MX with its pins at the top, so the offsets differ.
set sram_cells {RM_IHPSG13_1P_512x32_c2_bm_bist}

define_pdn_grid -name sram_north -macro -cells $sram_cells -orient R0 -voltage_domains CORE \
  -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram_north -layer Metal5 -width 4.0 -spacing 4.0 -pitch 60.0 -offset 8.0 \
  -number_of_straps 3
add_pdn_connect -grid sram_north -layers {Metal4 Metal5}
add_pdn_connect -grid sram_north -layers {Metal5 TopMetal1}

define_pdn_grid -name sram_south -macro -cells $sram_cells -orient MX -voltage_domains CORE \
  -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram_south -layer Metal5 -width 4.0 -spacing 4.0 -pitch 60.0 -offset 51.0 \
  -number_of_straps 3
add_pdn_connect -grid sram_south -layers {Metal4 Metal5}
add_pdn_connect -grid sram_south -layers {Metal5 TopMetal1}
