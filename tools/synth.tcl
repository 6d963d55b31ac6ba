# ============================================================================
# synth.tcl
# Synthesis of one level with gatesyn
# ============================================================================

set top     $::env(SYNTH_TOP)
set results $::env(SYNTH_RESULTS)

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The cell library comes first because it sets the time unit.
read_liberty $::env(SYNTH_CELL_LIB)
foreach macro_lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $macro_lib
}

read_lef $::env(SYNTH_TECH_LEF)
read_lef $::env(SYNTH_CELL_LEF)
foreach macro_lef $::env(SYNTH_MACRO_LEFS) {
  read_lef $macro_lef
}

# Scan flops are kept for the scan swap in layout and latches for lockups,
# the design has no three-state bus, and the platform bars the rest.
set_dont_use {sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# The library bars its scan clock gate, which is the one the design uses.
unset_dont_use sg13g2_slgcp_1

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Registers keep their names, polarity and constant or equal copies, so
# that sign-off's RTL check and the equivalence checker pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Single registers with an enable get a gate too, which the share of
# gated flops needs at the top.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 1

# The units that the floorplan places by region keep their borders, so that
# every cell of the flat netlist carries its unit's path.
if {[llength $::env(SYNTH_KEEP)]} {
  set_keep_hierarchy -in_place {*}$::env(SYNTH_KEEP)
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set read_options [list -top $top]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$::env(SYNTH_RTL)

# The top's constraints time its reset ports for synthesis when this is set.
set synthesis_times_resets 1
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -stages $results/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist -flat -paths $results/synth.v
write_hints $results/hints
write_register_record $results/synth_registers.tsv

report_results               > $results/synth_results.txt
report_cell_usage -flat      > $results/synth_cells.txt
report_estimate              > $results/synth_estimate.txt
report_checks -path_count 20 > $results/synth_paths.txt
report_self_check            > $results/synth_self_check.txt
