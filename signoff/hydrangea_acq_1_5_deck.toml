# ============================================================================
# hydrangea_acq_1_5_deck.toml
# Full DRC deck of the release 1.5 top
# ============================================================================

# The kit's main and extra rules and its density rules on the GDS of the
# release 1.5 top, run alone with --only drc. The extra rules run on one
# core and take over an hour here.
include  = "signoff/hydrangea_acq.limits.toml"
design   = "designs/hydrangea_acq_1_5.json"
patience = 10

[files]
synth = "build/relayout/hydrangea_acq/synth.v"
def   = "build/relayout_spare/hydrangea_acq/final.def"
gds   = "build/relayout_spare/hydrangea_acq/final.gds"

[decks]
extra_rules = true
density     = true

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
