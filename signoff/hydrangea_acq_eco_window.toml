# ============================================================================
# hydrangea_acq_eco_window.toml
# Release 1.2's commit-window run on the patched RTL and the ECO'd netlist
# ============================================================================

# The design's bench holds the locked bench's twelve runs, and a bench takes
# no more, so the new run has this configuration of its own for the bench
# on the RTL, the netlists and the planted fault. The ECO's configuration
# runs it too, among its coverage and mutant runs.
include  = "signoff/hydrangea_acq.limits.toml"
design   = "designs/hydrangea_acq_eco_window.json"
patience = 3

# The patched RTL's synthesized netlist, and the layout that the ECO made
# from release 1.1's routed top.
[files]
synth = "build/eco/hydrangea_acq/synth.v"
def   = "build/eco/hydrangea_acq/final.def"
gds   = "build/eco/hydrangea_acq/final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The SRAMs simulate on the kit's core, with the bench's pin and record checks.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["build/eco/tb/acq_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["build/eco/tb/acq_sram_models.sv"]

[[macro]]
name   = "acq_partition"
lef    = "build/flow/acq_partition/views/acq_partition.lef"
gds    = "build/flow/acq_partition/final.gds"
lib    = { slow = "build/flow/acq_partition/views/acq_partition_slow.lib", typical = "build/flow/acq_partition/views/acq_partition_typ.lib", fast = "build/flow/acq_partition/views/acq_partition_fast.lib" }
report = "build/signoff/acq_partition/report.json"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, "u_part*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched after global placement, through the top's segments into the partitions' scan inputs, which the partitions take only with scan_en at 1; the RTL ties scan outputs low and feeds the partitions from the ports"

# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------
# Release 1.1's RTL in place of the patched copy must fail the run.

[[fault]]
patch = "eco/faults/release_1_1_rtl.patch"
fails = "bench"
