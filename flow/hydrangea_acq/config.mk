# ============================================================================
# config.mk
# Layout settings of the top level hydrangea_acq
# ============================================================================

export DESIGN_NAME     = hydrangea_acq
export DESIGN_NICKNAME = hydrangea_acq
export PLATFORM        = ihp-sg13g2

FLOW_DIR        := $(abspath $(dir $(DESIGN_CONFIG))..)
SRAM_DIR        := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CONTEXT_SRAM    := RM_IHPSG13_1P_256x64_c2_bm_bist
PARTITION_VIEWS  = $(WORK_HOME)/../acq_partition/views

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
export VERILOG_FILES = $(WORK_HOME)/synth.v
export SDC_FILE      = $(FLOW_DIR)/constraints/hydrangea_acq.func.sdc

# The partition enters as a hardened block, by its abstract and its timing
# views from the partition's own run.
export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(CONTEXT_SRAM).lef \
                              $(PARTITION_VIEWS)/acq_partition.lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(CONTEXT_SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(CONTEXT_SRAM)_slow_1p08V_125C.lib \
                              $(PARTITION_VIEWS)/acq_partition_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(CONTEXT_SRAM)_fast_1p32V_m55C.lib \
                              $(PARTITION_VIEWS)/acq_partition_fast.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(CONTEXT_SRAM)_typ_1p20V_25C.lib \
                              $(PARTITION_VIEWS)/acq_partition_typ.lib

export CORNERS = slow fast

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# West strip 40.32, four partitions of 1034.40, two channels of 20.16 and a
# top region of 1224.96 um, four times as long as high. The core is the die, since the partitions span
# its height; the rows script clears the edge bands for the supply rails.
export DIE_AREA  = 0 0 5443.20 1360.80
export CORE_AREA = 0 0 5443.20 1360.80

export MAKE_TRACKS         = $(FLOW_DIR)/scripts/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/scripts/route_layers.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/scripts/hydrangea_acq_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/hydrangea_acq_macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/scripts/hydrangea_acq_rows.tcl
export PDN_TCL             = $(FLOW_DIR)/scripts/hydrangea_acq_pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/scripts/hydrangea_acq_rails.tcl

# Every flop of the top becomes a scan flop.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl

# The top routes far more long nets than pins, and the context banks' crossbar
# runs upright beside the bank stack, where only Metal2 and Metal4 are free.
# With the partition's settings, and with 0.45 and 0.35 on Metal2 and Metal3,
# global routing overflowed beside the banks, so little is held back here.
# Metal5 keeps nothing in hand: the rows of the corridors over the partitions
# that the partition's straps enter keep one or two tracks, and with a tenth
# held back global routing overflowed there. TopMetal1 is closed over the
# partitions by the global-route hook.
export GRT_LAYER_ADJUSTMENTS = Metal2 0.25 Metal3 0.25 Metal4 0.10 Metal5 0.0 TopMetal1 0.0

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/hydrangea_acq_scan.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/place_repair.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 binds the tree too. The tree starts at the
# west-edge clock pins and is balanced against each partition's insertion
# delay from its timing view. The context banks' clock pins leave the tree
# builder and join the register tree afterwards, and timing is repaired once
# the constraints have been read again on the built tree.
export CTS_CLUSTER_SIZE       = 8
export BANK_CLOCK_BUFFER      = sg13g2_buf_8
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/cts_macro_clocks.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/cts_repair.tcl
export TIMING_SDC             = $(FLOW_DIR)/constraints/hydrangea_acq.func.sdc

# Hold into the context banks needs a margin.
export HOLD_SLACK_MARGIN = 0.1

# Sign-off extracts the slow corner with 12% more capacitance than the
# flow's nominal extraction; a first routed partition at +0.062 ns here read
# -0.147 ns there.
export SETUP_SLACK_MARGIN = 0.25

# For the same reason two nets whose load the flow put just under the
# library's 300 fF limit read 324 fF at sign-off.
export CAP_MARGIN = 15

# The repair on global routes filled the channel between u_part0 and u_part1
# with repeaters and global routing then failed there (GRT-0232, over 300%
# of the tracks); timing is repaired after the clock tree and again on the
# routed design instead.
export SKIP_INCREMENTAL_REPAIR = 1

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/scripts/hydrangea_acq_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/global_route_done.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_reports.tcl

# Fill cells only, since the kit's decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# The static drop is measured by the project's own scripts from the taps
# down, so the flow's own analysis is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
