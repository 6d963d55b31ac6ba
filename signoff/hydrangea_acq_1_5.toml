# ============================================================================
# hydrangea_acq_1_5.toml
# Sign-off configuration of the release 1.5 top
# ============================================================================

include  = "signoff/hydrangea_acq.limits.toml"
design   = "designs/hydrangea_acq_1_5.json"
patience = 3

# Release 1.5's synthesized netlist, and the top laid out anew from it
# around release 1.3's partition, with its spare cells.
[files]
synth = "build/relayout/hydrangea_acq/synth.v"
def   = "build/relayout_spare/hydrangea_acq/final.def"
gds   = "build/relayout_spare/hydrangea_acq/final.gds"

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------
# The locked bench's twelve runs are the design's bench, and the bench allows
# no more. Release 1.2's commit-window run, release 1.4's transfer-rule run
# and release 1.5's hand-off time-out run are the same bench with the
# patches' runs, each a bench of its own.

[[extra_bench]]
top      = "hydrangea_acq_tb"
files    = ["build/relayout/tb/acq_reference_pkg.sv", "build/relayout/tb/acq_stimulus_pkg.sv", "build/relayout/tb/hydrangea_acq_tb.sv"]
plusargs = ["+test=commit_window"]

[[extra_bench]]
top      = "hydrangea_acq_tb"
files    = ["build/relayout/tb/acq_reference_pkg.sv", "build/relayout/tb/acq_stimulus_pkg.sv", "build/relayout/tb/hydrangea_acq_tb.sv"]
plusargs = ["+test=transfer_rule"]

[[extra_bench]]
top      = "hydrangea_acq_tb"
files    = ["build/relayout/tb/acq_reference_pkg.sv", "build/relayout/tb/acq_stimulus_pkg.sv", "build/relayout/tb/hydrangea_acq_tb.sv"]
plusargs = ["+test=handoff_timeout"]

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
# The full deck with the density rules runs in hydrangea_acq_1_5_deck.toml.

[decks]
extra_rules = false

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
reason = "the committed configuration copy holds still during a transfer, and the clk side loads it only on its synchronized request, with rst_n held for at least 3 clk cycles as the specification requires"

[[crossing]]
scheme = "qualified"
from   = ["u_status_cdc.snapshot_*"]
reason = "the status snapshot holds still from the clk edge that raises the acknowledge until the request falls, and the AHB slave loads it only on the synchronized acknowledge of its current request, since after hresetn it raises no request until 8 cycles have passed and the acknowledge reads 0, with rst_n held for at least 3 clk cycles as the specification requires"

[[crossing]]
scheme = "other"
from   = ["scan_lockup_*"]
to     = ["u_part0.scan_in"]
reason = "the hclk lockup latches end the top's hclk segments in front of u_part0's scan inputs; the partition's flops take them only with scan_en at 1, in shift mode, where both clocks come from one tester timing in phase"
