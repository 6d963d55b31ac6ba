# ============================================================================
# hydrangea_acq_1_3.toml
# Sign-off configuration of the ECO'd top with spare cells
# ============================================================================

include  = "signoff/hydrangea_acq.limits.toml"
design   = "designs/hydrangea_acq_eco.json"
patience = 3

# The patched RTL's synthesized netlist, and the layout that the spare stage
# made from release 1.2's ECO'd top.
[files]
synth = "build/eco/hydrangea_acq/synth.v"
def   = "build/spare/hydrangea_acq/final.def"
gds   = "build/spare/hydrangea_acq/final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# Release 1.2's ECO'd top as make rebuilds it, checked against its checksums
# before the spare stage starts.

[frozen]
start  = "build/eco/hydrangea_acq/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*_sdfrbpq_1_0"]
reason = "the 41 spare flops are new registers whose clock pins are tied low through their groups' tie cells; they join no clock tree, whose cells and places stay as released"

# Bounds from the spare plan, 41 groups of 11 spare cells and 4 tie cells and
# 4 corridor groups of 10 gates and 3 tie cells, derived in the
# specification's section on spare cells: every new cell is a spare or a tie
# cell, no cell of the start moves or goes, and the router routes the 176
# tie nets and moves at most one net for each new cell.
[[goal]]
figure = "cells_added"
max = 667

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 843

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------
# The locked bench's twelve runs are the design's bench, and the bench allows
# no more. Release 1.2's run of a commit that meets the lanes' configuration
# reads is the same bench with the patch's run, as a bench of its own.

[[extra_bench]]
top      = "hydrangea_acq_tb"
files    = ["build/eco/tb/acq_reference_pkg.sv", "build/eco/tb/acq_stimulus_pkg.sv", "build/eco/tb/hydrangea_acq_tb.sv"]
plusargs = ["+test=commit_window"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/hydrangea_acq.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/hydrangea_acq.shift.sdc"]

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The kit's extra rules run on one core and took the top's deck past an hour
# on 7.4 mm2; a release leaves them out at this size, and so do these runs.
# The full deck with the density rules runs in hydrangea_acq_1_3_deck.toml.

[decks]
extra_rules = false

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

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "every register is a 32-bit word, so the slave decodes haddr[11:2]; SEQ and NONSEQ transfers are taken alike"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, where a chain changes clock tree or enters a partition"

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

[[timing.port]]
name       = "hresetn"
modes      = ["func"]
input_pct  = [0, 50]

[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes  = ["func"]
reason = "the engine reset is asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.cfg_req_q", "u_ahb_regs.status_req_q", "u_config_cdc.ack_q", "u_status_cdc.ack_q",
          "u_config_cdc.pull_q", "u_reset_sync.stage2"]
reason = "requests and acknowledges of the four-phase configuration and status handshakes, the clk side's request for a full configuration transfer, and the engine's reset seen by the AHB slave, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.copy_*"]
reason = "the committed configuration copy holds still during a transfer, and the clk side loads it only on its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_status_cdc.snapshot_*"]
reason = "the status snapshot holds still until the handshake ends, and the AHB slave loads it only on its synchronized acknowledge"

[[crossing]]
scheme = "other"
from   = ["scan_lockup_*"]
to     = ["u_part0.scan_in"]
reason = "the hclk lockup latches end the top's hclk segments in front of u_part0's scan inputs; the partition's flops take them only with scan_en at 1, in shift mode, where both clocks come from one tester timing in phase"
