# ============================================================================
# config.mk
# Layout settings of the partition acq_partition
# ============================================================================

export DESIGN_NAME     = acq_partition
export DESIGN_NICKNAME = acq_partition
export PLATFORM        = ihp-sg13g2

FLOW_DIR  := $(abspath $(dir $(DESIGN_CONFIG))..)
SRAM_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LANE_SRAM := RM_IHPSG13_1P_512x32_c2_bm_bist

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
export VERILOG_FILES = $(WORK_HOME)/synth.v
export SDC_FILE      = $(FLOW_DIR)/constraints/acq_partition.func.sdc

export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(LANE_SRAM).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(LANE_SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(LANE_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(LANE_SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(LANE_SRAM)_typ_1p20V_25C.lib

export CORNERS = slow fast

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The core keeps the area of the first outline's (1130.88 x 1186.92 um),
# which the trial placement at L = 2 filled to 64% with every flop a scan
# flop, at the height that makes the block four times as long as it is high.
# It stops 30.24 um (eight rows) short of the north and south edges, which
# the top keeps for its supply rails, and two sites short of the west and
# east edges, so that no Metal5 strap reaches the boundary.
export DIE_AREA  = 0 0 1034.40 1360.80
export CORE_AREA = 0.96 30.24 1033.44 1330.56

export MAKE_TRACKS         = $(FLOW_DIR)/scripts/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/scripts/route_layers.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/scripts/acq_partition_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/acq_partition_macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/scripts/acq_partition_rows.tcl
export PDN_TCL             = $(FLOW_DIR)/scripts/acq_partition_pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/scripts/acq_partition_corridors.tcl

# Every flop but the partition reset register becomes a scan flop.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export SCAN_EXCLUDE       = reset_hold_q*

# Metal2 carries most pin access, so it keeps the most spare capacity; a
# crowded Metal2 slows detailed routing far more than it gains.
export GRT_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/acq_partition_scan.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/place_repair.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 binds the tree too. The SRAM clock pins leave
# the tree builder and join the register tree afterwards, and timing is
# repaired once the constraints have been read again on the built tree.
export CTS_CLUSTER_SIZE       = 8
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/cts_macro_clocks.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/cts_repair.tcl
export TIMING_SDC             = $(FLOW_DIR)/constraints/acq_partition.func.sdc

# Hold into the lane buffers needs a margin.
export HOLD_SLACK_MARGIN = 0.1

# Sign-off extracts the slow corner with 12% more capacitance than the
# flow's nominal extraction; a first routed partition at +0.062 ns here read
# -0.147 ns there.
export SETUP_SLACK_MARGIN = 0.25

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/global_route_done.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_reports.tcl

# Fill cells only, since the kit's decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# The static drop is measured by the project's own scripts from the top's
# taps down, so the flow's own analysis is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
