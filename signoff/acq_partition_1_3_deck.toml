# ============================================================================
# acq_partition_1_3_deck.toml
# Full DRC deck of the partition with spare cells
# ============================================================================

# The kit's main and extra rules and its density rules on the GDS of the
# release 1.3 partition, run alone with --only drc. A release leaves the
# extra rules out above 10,000 cells, and the release configuration reads
# no density rule.
include  = "signoff/acq_partition.limits.toml"
design   = "designs/acq_partition.json"
patience = 4

[files]
synth = "build/flow/acq_partition/synth.v"
def   = "build/spare/acq_partition/final.def"
gds   = "build/spare/acq_partition/final.gds"

[decks]
extra_rules = true
density     = true

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/acq_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/acq_sram_models.sv"]
