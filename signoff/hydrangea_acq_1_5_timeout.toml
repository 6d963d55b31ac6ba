# ============================================================================
# hydrangea_acq_1_5_timeout.toml
# Release 1.5's hand-off time-out run on its RTL and netlist
# ============================================================================

# The design's bench holds the locked bench's twelve runs, and a bench takes
# no more, so the new run has this configuration of its own for the bench
# on the RTL, the netlists and the planted fault. Release 1.5's top
# configuration runs it too, among its coverage and mutant runs.
include  = "signoff/hydrangea_acq.limits.toml"
design   = "designs/hydrangea_acq_1_5_timeout.json"
patience = 3

# Release 1.5's synthesized netlist, and the top laid out anew from it
# around release 1.3's partition, with its spare cells.
[files]
synth = "build/relayout/hydrangea_acq/synth.v"
def   = "build/relayout_spare/hydrangea_acq/final.def"
gds   = "build/relayout_spare/hydrangea_acq/final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The SRAMs simulate on the kit's core, with the bench's pin and record checks.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["build/relayout/tb/acq_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["build/relayout/tb/acq_sram_models.sv"]

[[macro]]
name   = "acq_partition"
lef    = "build/spare/acq_partition/views/acq_partition.lef"
gds    = "build/spare/acq_partition/final.gds"
lib    = { slow = "build/spare/acq_partition/views/acq_partition_slow.lib", typical = "build/spare/acq_partition/views/acq_partition_typ.lib", fast = "build/spare/acq_partition/views/acq_partition_fast.lib" }
report = "build/signoff/acq_partition_1_3/report.json"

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
# Release 1.4's time-out, counted in ticks of one shared prescaler, in place
# of release 1.5's must fail the run.

[[fault]]
patch = "eco/faults/release_1_4_rtl.patch"
fails = "bench"
