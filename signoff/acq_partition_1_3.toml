# ============================================================================
# acq_partition_1_3.toml
# Sign-off configuration of the partition with spare cells
# ============================================================================

include  = "signoff/acq_partition.limits.toml"
design   = "designs/acq_partition.json"
patience = 2

# The released synthesized netlist, and the layout that the spare stage
# made from release 1.1's routed partition.
[files]
synth = "build/flow/acq_partition/synth.v"
def   = "build/spare/acq_partition/final.def"
gds   = "build/spare/acq_partition/final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# Release 1.1's routed partition as the released flow rebuilds it, checked
# against its checksums before the spare stage starts.

[frozen]
start  = "build/flow/acq_partition/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*_sdfrbpq_1_0"]
reason = "the 29 spare flops are new registers whose clock pins are tied low through their groups' tie cells; they join no clock tree, whose cells and places stay as released"

# Bounds from the spare plan, 29 groups of 11 spare cells and 4 tie cells,
# derived in the specification's section on spare cells: every new cell is
# a spare or a tie cell, no cell of the start moves or goes, and the router
# routes the 116 tie nets and moves at most one net for each new cell.
[[goal]]
figure = "cells_added"
max = 435

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 551

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/acq_partition.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/acq_partition.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/acq_sram_models.sv"]

# The top's bench, in which the partition is tested, holds the context banks.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/acq_sram_models.sv"]

# ----------------------------------------------------------------------------
# Partition bench
# ----------------------------------------------------------------------------

# The top's ports hide sts_ready, sts_quiet and the context port, so a second
# bench drives the partition alone with a model of acq_context.
[[extra_bench]]
top      = "acq_partition_tb"
files    = ["tb/acq_reference_pkg.sv", "tb/acq_partition_tb.sv"]
plusargs = ["+test=visit", "+test=sweep"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ctx_rsp_data[56]", "ctx_rsp_data[57]", "ctx_rsp_data[58]", "ctx_rsp_data[59]",
          "ctx_rsp_data[60]", "ctx_rsp_data[61]", "ctx_rsp_data[62]", "ctx_rsp_data[63]"]
reason = "no record or configuration word that a lane reads has a field in bits 63:56"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched after global placement; the RTL ties scan outputs low"

# ----------------------------------------------------------------------------
# Port budgets, derived from the top's timing
# ----------------------------------------------------------------------------

[[timing.port]]
name       = "part_enable"
modes      = ["func"]
input_pct  = [0, 30]

[[timing.port]]
name       = "*"
modes      = ["func"]
input_pct  = [0, 60]
output_pct = [0, 60]
driver     = "sg13g2_buf_2"
load_ff    = 20

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "sg13g2_buf_2"
load_ff    = 20
