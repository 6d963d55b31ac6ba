# ============================================================================
# Makefile
# Synthesis, layout, hand-off views and checks of Hydrangea-ACQ
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

BUILD    := build/flow
PLATFORM := ihp-sg13g2

PLATFORM_DIR  := $(FLOW_HOME)/platforms/$(PLATFORM)
SRAM_DIR      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF      := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF      := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_GDS      := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
EXTRACTION    := $(PLATFORM_DIR)/rcx_patterns.rules

# Liberty by corner: the cells' and the SRAMs' own names for each
CORNERS         := slow typ fast
CELL_LIB_slow   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_typ    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_fast   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typ  := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C
CELL_SLOW_LIB   := $(CELL_LIB_slow)

# Capacitance of each corner's extraction against the kit's nominal rules:
# maximum RC at the slow corner, minimum at the fast one
CAP_SCALE_slow := 1.12
CAP_SCALE_typ  := 1.0
CAP_SCALE_fast := 0.88

LANE_SRAM    := RM_IHPSG13_1P_512x32_c2_bm_bist
CONTEXT_SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_LIB      = $(SRAM_DIR)/lib/$(1)_$(SRAM_CORNER_$(2)).lib
SRAM_SLOW_LIB = $(call SRAM_LIB,$(1),slow)
SRAM_LEF      = $(SRAM_DIR)/lef/$(1).lef
SRAM_GDS      = $(SRAM_DIR)/gds/$(1).gds

SIGNOFF_SDC_DIR := /opt/signoff

# The package comes first; every module is read and each level's top picks
# its own hierarchy.
RTL := rtl/acq_pkg.sv $(filter-out rtl/acq_pkg.sv,$(sort $(wildcard rtl/*.sv)))

PARTITION := acq_partition
TOP       := hydrangea_acq

# Units that the floorplans place by region keep their own borders.
PARTITION_UNITS := acq_lane
TOP_UNITS       := acq_capture acq_scheduler acq_context acq_converge acq_ahb_regs \
                   acq_config_cdc acq_status_cdc

include tools/tools.mk
include scripts/own.mk
include eco/eco.mk
include spare/spare.mk
include metal/metal.mk
include relayout/relayout.mk
include scripts/timing_model.mk
include scripts/shift_skew.mk
include scripts/current_density.mk
include tests/status_commit/status_commit.mk
include tests/status_reset/status_reset.mk

.DEFAULT_GOAL := all

# Scripts of the layout itself; those that only read a layout are left out.
READ_ONLY_SCRIPTS := save_picture.tcl write_views.tcl check_floorplan.tcl check_route.tcl \
                     write_scan_chains.tcl corner_spef.tcl eco_timing.tcl write_mode_sdc.tcl
# A level's own scripts are named after it and touch no other level.
FLOW_SCRIPTS := $(filter-out $(addprefix flow/scripts/,$(READ_ONLY_SCRIPTS)),$(wildcard flow/scripts/*.tcl))
PARTITION_SCRIPTS := $(filter-out flow/scripts/$(TOP)_%,$(FLOW_SCRIPTS))
TOP_SCRIPTS       := $(filter-out flow/scripts/$(PARTITION)_%,$(FLOW_SCRIPTS))

# Paths inside a level's layout run
RESULTS     = $(BUILD)/$(1)/results/$(PLATFORM)/$(1)/base
FLOW_REPORT = $(CURDIR)/$(BUILD)/$(1)/logs/$(PLATFORM)/$(1)/base/6_report.log
FLOW_LYT    = $(CURDIR)/$(BUILD)/$(1)/objects/$(PLATFORM)/$(1)/base/klayout.lyt

PARTITION_VIEWS := $(BUILD)/$(PARTITION)/views
TOP_VIEWS       := $(BUILD)/$(TOP)/views

# Each level's Liberty at one corner, and its LEFs
PARTITION_LIBS = $(CELL_LIB_$(1)) $(call SRAM_LIB,$(LANE_SRAM),$(1))
TOP_LIBS       = $(CELL_LIB_$(1)) $(call SRAM_LIB,$(CONTEXT_SRAM),$(1)) $(PARTITION_VIEWS)/$(PARTITION)_$(1).lib
PARTITION_LEFS := $(TECH_LEF) $(CELL_LEF) $(call SRAM_LEF,$(LANE_SRAM))
TOP_LEFS       := $(TECH_LEF) $(CELL_LEF) $(call SRAM_LEF,$(CONTEXT_SRAM)) $(PARTITION_VIEWS)/$(PARTITION).lef

.PHONY: all synth synth-partition synth-top place-partition place-top route-partition route-top \
        views-partition views-top chains check-route check-floorplan check-gds handoff pictures \
        equivalence early bench signoff ci clean

all: relayout-handoff

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth-partition: $(BUILD)/$(PARTITION)/synth.v
synth-top: $(BUILD)/$(TOP)/synth.v

# The two levels are synthesized side by side, on half the threads each.
synth:
	$(MAKE) --no-print-directory -j 2 synth-partition synth-top

$(BUILD)/$(PARTITION)/synth.v: $(RTL) flow/constraints/$(PARTITION).func.sdc tools/synth.tcl
	$(call synthesize,$(PARTITION),$(BUILD)/$(PARTITION),flow/constraints/$(PARTITION).func.sdc,,\
	  $(PARTITION_UNITS),$(call SRAM_SLOW_LIB,$(LANE_SRAM)),$(call SRAM_LEF,$(LANE_SRAM)))

# The top is built with the partition as a black box, which its own run
# replaces by the hardened block.
$(BUILD)/$(TOP)/synth.v: $(RTL) flow/constraints/$(TOP).func.sdc tools/synth.tcl
	$(call synthesize,$(TOP),$(BUILD)/$(TOP),flow/constraints/$(TOP).func.sdc,$(PARTITION),\
	  $(TOP_UNITS),$(call SRAM_SLOW_LIB,$(CONTEXT_SRAM)) $(call SRAM_SLOW_LIB,$(LANE_SRAM)),\
	  $(call SRAM_LEF,$(CONTEXT_SRAM)))

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Placement with scan, then clock tree, routing, fill and the final report,
# and the GDS. The top takes the partition's views from its routed layout.
place-partition: $(BUILD)/$(PARTITION)/placed.def
place-top: $(BUILD)/$(TOP)/placed.def
route-partition: $(BUILD)/$(PARTITION)/final.def
route-top: $(BUILD)/$(TOP)/final.def

# $(call place,LEVEL)
define place
	rm -rf $(BUILD)/$(1)/{results,logs,reports,objects}
	$(call layout,$(1),place,place.log)
	cp $(call RESULTS,$(1))/3_place.def $(BUILD)/$(1)/placed.def
	cp $(call RESULTS,$(1))/3_place.v $(BUILD)/$(1)/placed.v
endef

# $(call route,LEVEL,GDS_FILES,ECO_LIBS)
# With ECO_LIBS, the routed level goes through the sizing ECO at corner
# parasitics. Its DEF is written beside the flow's, whose technology file
# finds the LEFs from there.
define route
	$(call layout,$(1),cts route $(call FLOW_REPORT,$(1)) $(call FLOW_LYT,$(1)),route.log)
	$(if $(3),$(call eco,$(1),$(3)),\
	  for kind in def v odb; do cp $(call RESULTS,$(1))/6_final.$$kind $(BUILD)/$(1)/final.$$kind; done)
	klayout -b -r flow/scripts/merge_gds.py -rd tech=$(call FLOW_LYT,$(1)) -rd top=$(1) \
	  -rd def_file=$(call RESULTS,$(1))/$(if $(3),7_eco,6_final).def -rd gds_files='$(2)' \
	  -rd out=$(BUILD)/$(1)/final.gds 2>&1 | tee $(BUILD)/$(1)/merge.log
endef

# $(call eco,LEVEL,LIBS)
define eco
	rm -rf $(BUILD)/$(1)/eco
	mkdir -p $(BUILD)/$(1)/eco
	ECO_LEVEL=$(1) ECO_ODB=$(call RESULTS,$(1))/6_final.odb ECO_OUT=$(BUILD)/$(1)/eco \
	ECO_RESULT=$(call RESULTS,$(1))/7_eco ECO_SDC=flow/constraints/$(1).func.sdc ECO_RULES=$(EXTRACTION) \
	ECO_CAP_SLOW=$(CAP_SCALE_slow) ECO_CAP_FAST=$(CAP_SCALE_fast) \
	ECO_LIBS_SLOW='$(call $(2),slow)' ECO_LIBS_FAST='$(call $(2),fast)' \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	ECO_ROUNDS=$(ECO_ROUNDS) ECO_LAYERS=$(ECO_LAYERS) ECO_FILL_CELLS='$(ECO_FILL_CELLS)' \
	ECO_PORT_BUFFER=$(ECO_PORT_BUFFER) \
	ECO_ROUTE_ARGS='$(ROUTER_ARGS)' \
	  $(call layout_script,flow/scripts/eco_timing.tcl,$(BUILD)/$(1)/eco.log)
	for kind in def v odb; do cp $(call RESULTS,$(1))/7_eco.$$kind $(BUILD)/$(1)/final.$$kind; done
endef

# ECO targets: setup slack kept in hand at the slow corner and hold slack
# at the fast one, shares of the capacitance and slew limits, and the buffer
# put back at an input. The sign-off command read hold 14 ps below the ECO's
# own figure on the first ECO's layout, and setup 16 ps below it on the
# layout of the top's unit gates, whose context-bank read path the ECO left
# at 0.158 ns; 0.25 ns keeps that path above 0.15 ns at sign-off.
ECO_SETUP_MARGIN := 0.25
ECO_HOLD_MARGIN  := 0.07
ECO_CAP_MARGIN   := 10
ECO_SLEW_MARGIN  := 5
ECO_ROUNDS       := 6
ECO_LAYERS       := Metal2-TopMetal1
ECO_FILL_CELLS   := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
ECO_PORT_BUFFER  := sg13g2_buf_2

$(BUILD)/$(PARTITION)/placed.def: $(BUILD)/$(PARTITION)/synth.v flow/$(PARTITION)/config.mk \
                                  flow/constraints/$(PARTITION).func.sdc $(PARTITION_SCRIPTS)
	$(call place,$(PARTITION))

$(BUILD)/$(PARTITION)/final.def: $(BUILD)/$(PARTITION)/placed.def flow/scripts/merge_gds.py
	$(call route,$(PARTITION),$(CELL_GDS) $(call SRAM_GDS,$(LANE_SRAM)))

$(BUILD)/$(TOP)/placed.def: $(BUILD)/$(TOP)/synth.v $(PARTITION_VIEWS)/$(PARTITION).lef \
                            flow/$(TOP)/config.mk flow/constraints/$(TOP).func.sdc $(TOP_SCRIPTS)
	$(call place,$(TOP))

$(BUILD)/$(TOP)/final.def: $(BUILD)/$(TOP)/placed.def $(BUILD)/$(PARTITION)/final.def flow/scripts/merge_gds.py \
                           flow/scripts/eco_timing.tcl flow/scripts/corner_spef.tcl
	$(call route,$(TOP),$(CELL_GDS) $(call SRAM_GDS,$(CONTEXT_SRAM)) $(BUILD)/$(PARTITION)/final.gds,TOP_LIBS)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Parasitics, Liberty and the abstract of each routed level, one corner a
# session, from constraints without the driving cells that name the slow
# library, and each mode's constraints as the timer holds them.
views-partition: $(PARTITION_VIEWS)/$(PARTITION).lef
views-top: $(TOP_VIEWS)/$(TOP).lef

# $(call views,LEVEL,LIBS,CORRIDORS,BLOAT)
define views
	mkdir -p $(BUILD)/$(1)/views
	grep -v '^set_driving_cell' flow/constraints/$(1).func.sdc > $(BUILD)/$(1)/views/views.sdc
	$(foreach corner,$(CORNERS),\
	  VIEW_CORNER=$(corner) VIEW_ODB=$(BUILD)/$(1)/final.odb VIEW_OUT=$(BUILD)/$(1)/views \
	  VIEW_SPEF=$(BUILD)/$(1)/spef VIEW_SDC=$(BUILD)/$(1)/views/views.sdc VIEW_RULES=$(EXTRACTION) \
	  VIEW_CORRIDORS=$(3) VIEW_BLOAT=$(4) VIEW_CAP_SCALE=$(CAP_SCALE_$(corner)) VIEW_LIBS_$(shell echo $(corner) | tr a-z A-Z)='$(call $(2),$(corner))' \
	  $(call layout_script,flow/scripts/write_views.tcl,$(BUILD)/$(1)/views/$(corner).log);)
	$(foreach mode,func shift,\
	  SDC_LIBS='$(call $(2),slow)' SDC_ODB=$(BUILD)/$(1)/final.odb SDC_IN=flow/constraints/$(1).$(mode).sdc \
	  SDC_OUT=$(BUILD)/$(1)/views/$(1).$(mode).sdc \
	  $(call layout_script,flow/scripts/write_mode_sdc.tcl,$(BUILD)/$(1)/views/$(mode)_sdc.log);)
endef

$(PARTITION_VIEWS)/$(PARTITION).lef: $(BUILD)/$(PARTITION)/final.def flow/scripts/write_views.tcl \
                                     flow/scripts/corner_spef.tcl flow/scripts/write_mode_sdc.tcl \
                                     flow/constraints/$(PARTITION).func.sdc flow/constraints/$(PARTITION).shift.sdc
	$(call views,$(PARTITION),PARTITION_LIBS,1,3)

$(TOP_VIEWS)/$(TOP).lef: $(BUILD)/$(TOP)/final.def flow/scripts/write_views.tcl \
                         flow/scripts/corner_spef.tcl flow/scripts/write_mode_sdc.tcl \
                         flow/constraints/$(TOP).func.sdc flow/constraints/$(TOP).shift.sdc
	$(call views,$(TOP),TOP_LIBS,0,10)

# ----------------------------------------------------------------------------
# Scan chain lists
# ----------------------------------------------------------------------------
chains: $(BUILD)/$(PARTITION)/scan_chains.txt $(BUILD)/$(TOP)/scan_chains.txt

$(BUILD)/$(PARTITION)/scan_chains.txt: $(BUILD)/$(PARTITION)/final.def flow/scripts/write_scan_chains.tcl
	CHAIN_LEFS='$(PARTITION_LEFS)' CHAIN_DEF=$< CHAIN_LIST=$@ \
	  $(call layout_script,flow/scripts/write_scan_chains.tcl,$(BUILD)/$(PARTITION)/scan_chains.log)

$(BUILD)/$(TOP)/scan_chains.txt: $(BUILD)/$(TOP)/final.def flow/scripts/write_scan_chains.tcl
	CHAIN_LEFS='$(TOP_LEFS)' CHAIN_DEF=$< CHAIN_LIST=$@ \
	  $(call layout_script,flow/scripts/write_scan_chains.tcl,$(BUILD)/$(TOP)/scan_chains.log)

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# Each level's GDS, abstract, Liberty by corner, routed netlist, parasitics
# by corner and constraints by mode, gathered in one folder a level.
HANDOFF := $(BUILD)/handoff

handoff: $(TOP_VIEWS)/$(TOP).lef $(PARTITION_VIEWS)/$(PARTITION).lef chains check-gds
	rm -rf $(HANDOFF)
	for level in $(PARTITION) $(TOP); do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp $(BUILD)/$$level/final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp $(BUILD)/$$level/final.v $(HANDOFF)/$$level/$$level.v; \
	  cp $(BUILD)/$$level/views/$$level.lef $(HANDOFF)/$$level/; \
	  cp $(BUILD)/$$level/scan_chains.txt $(HANDOFF)/$$level/; \
	  for corner in $(CORNERS); do \
	    cp $(BUILD)/$$level/views/$${level}_$$corner.lib $(HANDOFF)/$$level/; \
	    cp $(BUILD)/$$level/spef/$$corner.spef $(HANDOFF)/$$level/$${level}_$$corner.spef; \
	  done; \
	  cp $(BUILD)/$$level/views/$$level.func.sdc $(BUILD)/$$level/views/$$level.shift.sdc $(HANDOFF)/$$level/; \
	done

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
pictures: $(BUILD)/$(PARTITION)/final.png $(BUILD)/$(TOP)/final.png $(BUILD)/$(TOP)/congestion.png

$(BUILD)/$(PARTITION)/final.png: $(BUILD)/$(PARTITION)/final.def flow/scripts/save_picture.tcl
	PICTURE_LEFS='$(PARTITION_LEFS)' PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=600 \
	$(call layout_picture,flow/scripts/save_picture.tcl,$(BUILD)/$(PARTITION)/picture.log)

$(BUILD)/$(TOP)/final.png: $(BUILD)/$(TOP)/final.def flow/scripts/save_picture.tcl
	PICTURE_LEFS='$(TOP_LEFS)' PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=2400 \
	$(call layout_picture,flow/scripts/save_picture.tcl,$(BUILD)/$(TOP)/picture.log)

# Global-route overflow of the top, as the router reported it before
# detailed routing, over the partitions and context banks.
$(BUILD)/$(TOP)/congestion.png: $(BUILD)/$(TOP)/final.def flow/scripts/congestion_map.py
	python3 flow/scripts/congestion_map.py --def $< --lef $(TOP_LEFS) \
	  --report $(BUILD)/$(TOP)/reports/$(PLATFORM)/$(TOP)/base/congestion.rpt --png $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Each level's routed netlist against its RTL. Both levels run, and the
# target fails if either does. The RTL feeds each partition's scan inputs
# from the ports; the layout puts the top's segment in front of them.
PARTITION_SCAN_FEEDS := 'u_part0={scan_in[1], scan_in[0]}' 'u_part1={scan_in[3], scan_in[2]}' \
                        'u_part2={scan_in[5], scan_in[4]}' 'u_part3={scan_in[7], scan_in[6]}'

equivalence: $(BUILD)/$(PARTITION)/final.def $(BUILD)/$(TOP)/final.def
	status=0; \
	( $(call equivalence,$(PARTITION),$(PARTITION),$(BUILD)/$(PARTITION)/final.v,,\
	  $(call SRAM_SLOW_LIB,$(LANE_SRAM)),clk,off) ) || status=1; \
	( $(call equivalence,$(TOP),$(TOP),$(BUILD)/$(TOP)/final.v,$(PARTITION),\
	  $(call SRAM_SLOW_LIB,$(CONTEXT_SRAM)) $(call SRAM_SLOW_LIB,$(LANE_SRAM)),clk hclk,off,\
	  PARTITION_SCAN_FEEDS) ) || status=1; \
	exit $$status

# Constraints and taps of each level on its placed DEF, both levels.
early: $(BUILD)/$(PARTITION)/placed.def $(BUILD)/$(TOP)/placed.def
	status=0; \
	signoff run -j $(TOOL_THREADS) signoff/$(PARTITION).toml --early $(BUILD)/$(PARTITION)/placed.def \
	  --out $(BUILD)/early_$(PARTITION) || status=1; \
	signoff run -j $(TOOL_THREADS) signoff/$(TOP).toml --early $(BUILD)/$(TOP)/placed.def \
	  --out $(BUILD)/early_$(TOP) || status=1; \
	exit $$status

# The placed levels against their floorplan and scan targets.
check-floorplan: $(BUILD)/$(PARTITION)/placed.def $(BUILD)/$(TOP)/placed.def
	status=0; \
	CHECK_LEVEL=$(PARTITION) CHECK_DEF=$(BUILD)/$(PARTITION)/placed.def \
	CHECK_CONFIG=flow/$(PARTITION)/config.mk CHECK_LEFS='$(PARTITION_LEFS)' \
	  $(call layout_script,flow/scripts/check_floorplan.tcl,$(BUILD)/$(PARTITION)/check_floorplan.log) \
	  || status=1; \
	CHECK_LEVEL=$(TOP) CHECK_DEF=$(BUILD)/$(TOP)/placed.def \
	CHECK_CONFIG=flow/$(TOP)/config.mk CHECK_LEFS='$(TOP_LEFS)' \
	  $(call layout_script,flow/scripts/check_floorplan.tcl,$(BUILD)/$(TOP)/check_floorplan.log) \
	  || status=1; \
	exit $$status

# The routed levels: router rules, supplies, routing and antennas once, and
# slack in each mode at the slow and fast corners, against signoff/pending.
# $(call check_route,LEVEL,LIBS)
define check_route
	mkdir -p $(BUILD)/$(1)/checks
	for mode in func shift; do \
	  CHECK_LEVEL=$(1) CHECK_MODE=$$mode CHECK_SDC=flow/constraints/$(1).$$mode.sdc \
	  CHECK_LAYOUT=$$([ $$mode = func ] && echo 1 || echo 0) CHECK_ODB=$(BUILD)/$(1)/final.odb \
	  CHECK_SPEF_DIR=$(BUILD)/$(1)/spef CHECK_OUT=$(BUILD)/$(1)/checks CHECK_PENDING=signoff/pending \
	  CHECK_LIBS_SLOW='$(call $(2),slow)' CHECK_LIBS_FAST='$(call $(2),fast)' \
	  $(call layout_script,flow/scripts/check_route.tcl,$(BUILD)/$(1)/checks/$$mode.log) || status=1; \
	done
endef

check-route: $(PARTITION_VIEWS)/$(PARTITION).lef $(TOP_VIEWS)/$(TOP).lef
	status=0; \
	$(call check_route,$(PARTITION),PARTITION_LIBS); \
	$(call check_route,$(TOP),TOP_LIBS); \
	exit $$status

# Each level's GDS holds exactly one top cell, named after the level, and
# every partition and SRAM layout under its own name. The RTL module, the
# routed netlist, the abstract and the timing view of each corner carry the
# level's name and the RTL's ports bit by bit, each with its direction. The
# abstract's only supply pins are VDD (POWER) and VSS (GROUND). Both levels
# are checked, and the target fails if either fails.
VIEW_CHECK_LIBS := $(CELL_LIB_typ) $(call SRAM_LIB,$(LANE_SRAM),typ) $(call SRAM_LIB,$(CONTEXT_SRAM),typ)
VIEW_LIBERTY     = $(foreach corner,$(CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib)

# The RTL's ports are read from the syntax tree of the SystemVerilog
# frontend, the netlist's from Yosys' reading of its module header. A file
# that these could not write is reported by the check as unreadable.
# $(call check_views,LEVEL,FOLDER,LEF,LIBERTY)
check_views = mkdir -p $(2) && rm -f $(2)/rtl.json $(2)/netlist.json && \
  { yosys -q -l $(2)/rtl.log -p "read_liberty -lib $(VIEW_CHECK_LIBS); \
      read_slang --top $(1) --dump-ast --ast-compilation-only $(RTL)" > $(2)/rtl.json \
    || { grep -i -A2 "^error\|^ERROR" $(2)/rtl.log; rm -f $(2)/rtl.json; }; } && \
  { yosys -q -l $(2)/netlist.log -p "read_verilog -lib $(BUILD)/$(1)/final.v; write_json $(2)/netlist.json" \
    || { grep -i -A2 "^error\|^ERROR" $(2)/netlist.log; rm -f $(2)/netlist.json; }; } && \
  python3 flow/scripts/check_views.py --top $(1) --rtl $(2)/rtl.json --netlist $(2)/netlist.json \
    --lef $(3) --liberty $(4) 2>&1 | tee $(2)/check_views.log

check-gds: $(TOP_VIEWS)/$(TOP).lef $(PARTITION_VIEWS)/$(PARTITION).lef
	status=0; \
	klayout -b -r flow/scripts/check_gds.py -rd gds=$(BUILD)/$(TOP)/final.gds -rd top=$(TOP) \
	  -rd blocks='$(PARTITION) $(CONTEXT_SRAM) $(LANE_SRAM)' 2>&1 | tee $(BUILD)/$(TOP)/check_gds.log || status=1; \
	klayout -b -r flow/scripts/check_gds.py -rd gds=$(BUILD)/$(PARTITION)/final.gds -rd top=$(PARTITION) \
	  -rd blocks='$(LANE_SRAM)' 2>&1 | tee $(BUILD)/$(PARTITION)/check_gds.log || status=1; \
	for level in $(PARTITION) $(TOP); do \
	  ( $(call check_views,$${level},$(BUILD)/$${level}/check_views,$(BUILD)/$${level}/views/$${level}.lef,\
	    $(call VIEW_LIBERTY,$${level})) ) || status=1; \
	done; \
	exit $$status

# The top's abstract with its macro renamed, and its slow timing view with
# res_ready turned into an output. Each copy must fail the view check on
# that fault alone.
VIEW_NEGATIVE := $(OWN_NEGATIVE)/views

.PHONY: negative-views

negative-views:
	test -f $(TOP_VIEWS)/$(TOP).lef -a -f $(TOP_VIEWS)/$(TOP)_slow.lib \
	  || { echo "FAIL negative-views: no views in $(TOP_VIEWS)"; exit 1; }
	rm -rf $(VIEW_NEGATIVE) && mkdir -p $(VIEW_NEGATIVE)
	python3 tests/own/views/break_views.py --top $(TOP) --lef $(TOP_VIEWS)/$(TOP).lef \
	  --liberty $(TOP_VIEWS)/$(TOP)_slow.lib --pin res_ready --out $(VIEW_NEGATIVE)
	$(call own_expect_fail,views-lef,$(call check_views,$(TOP),$(VIEW_NEGATIVE)/lef,$(VIEW_NEGATIVE)/renamed.lef,\
	  $(call VIEW_LIBERTY,$(TOP))))
	test "$$(grep -c '^FAIL' $(OWN_NEGATIVE)/views-lef.log)" = 1
	grep -q '^FAIL *lef macro *macros: $(TOP)_renamed' $(OWN_NEGATIVE)/views-lef.log
	$(call own_expect_fail,views-liberty,$(call check_views,$(TOP),$(VIEW_NEGATIVE)/liberty,$(TOP_VIEWS)/$(TOP).lef,\
	  $(VIEW_NEGATIVE)/$(TOP)_slow.lib $(filter-out %_slow.lib,$(call VIEW_LIBERTY,$(TOP)))))
	test "$$(grep -c '^FAIL' $(OWN_NEGATIVE)/views-liberty.log)" = 1
	grep -q '^FAIL *liberty $(TOP)_slow.lib pins *direction differs at res_ready (output, RTL input)' \
	  $(OWN_NEGATIVE)/views-liberty.log

# The bench at both levels, with coverage and mutants since the bench passes.
bench:
	status=0; \
	signoff run -j $(TOOL_THREADS) signoff/$(TOP).toml --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/bench_$(TOP) || status=1; \
	signoff run -j $(TOOL_THREADS) signoff/$(PARTITION).toml --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/bench_$(PARTITION) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Release 1.5 from a clean build to its GDS: the partition's own flow and its
# release 1.3 spare stage, and the top laid out anew from release 1.5's RTL
# with its spare stage. Then sign-off of release 1.3's partition, release
# 1.5's top and its run configuration, with the project's own checks on the
# release 1.5 layouts (relayout-own-checks in relayout/relayout.mk) beside
# them, since they read only the layouts. A missing own-checks target fails
# the run. SIGNOFF_ARGS=--release runs the release bars.
SIGNOFF_ARGS ?=

signoff:
	$(MAKE) --no-print-directory clean
	$(MAKE) --no-print-directory relayout-handoff
	status=0; \
	if $(MAKE) -f Makefile -f scripts/own.mk -n relayout-own-checks > /dev/null 2>&1; then \
	  ( $(MAKE) --no-print-directory -f Makefile -f scripts/own.mk relayout-own-checks > $(BUILD)/own_checks.log 2>&1; \
	    echo $$? > $(BUILD)/own_checks.status ) & \
	  own=$$!; \
	else \
	  echo "signoff: no own-checks target is defined"; status=1; own=""; \
	fi; \
	signoff run -j $(TOOL_THREADS) signoff/$(PARTITION)_1_3.toml $(SIGNOFF_ARGS) --out build/signoff/$(PARTITION)_1_3 \
	  || status=1; \
	signoff run -j $(TOOL_THREADS) signoff/$(TOP)_1_5.toml $(SIGNOFF_ARGS) --out build/signoff/$(TOP)_1_5 || status=1; \
	$(MAKE) --no-print-directory relayout-timeout || status=1; \
	if [ -n "$$own" ]; then \
	  wait $$own || true; \
	  cat $(BUILD)/own_checks.log; \
	  [ "$$(cat $(BUILD)/own_checks.status 2>/dev/null)" = 0 ] || { echo "signoff: own checks failed"; status=1; }; \
	fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Every step runs and prints its time, and the run fails at the end if any
# step failed. The levels' layout steps run one after the other, since the
# top takes the partition's routed views: the partition's flow and its
# release 1.3 spare stage, then release 1.5's top and its spare stage. The
# benches read only the RTL, so they run beside them, and their log is
# printed when they end.
CI_STEPS := synth-partition place-partition route-partition views-partition spare-partition relayout-partition-views \
            relayout-synth relayout-place relayout-route relayout-spare relayout-views relayout-chains \
            relayout-check-gds relayout-check-floorplan relayout-check-route relayout-early \
            relayout-partition-equivalence relayout-equivalence

ci:
	@mkdir -p $(BUILD); \
	( start=$$(date +%s); \
	  if $(MAKE) --no-print-directory relayout-bench > $(BUILD)/ci_bench.log 2>&1; then result=passed; else result=FAILED; fi; \
	  echo "$$result $$(( $$(date +%s) - start ))" > $(BUILD)/ci_bench.result ) & \
	bench=$$!; \
	failed=""; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=passed; else result=FAILED; failed="$$failed $$step"; fi; \
	  echo "ci: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	wait $$bench || true; \
	cat $(BUILD)/ci_bench.log; \
	read result seconds < $(BUILD)/ci_bench.result || { result=FAILED; seconds=0; }; \
	echo "ci: bench $$result in $$seconds s, beside the other steps"; \
	[ "$$result" = passed ] || failed="$$failed bench"; \
	total=$$(( $$(echo $(CI_STEPS) | wc -w) + 1 )); missed=$$(echo $$failed | wc -w); \
	if [ -n "$$failed" ]; then echo "ci: failed steps:$$failed"; fi; \
	echo "ci: $$(( total - missed )) passed, $$missed failed"; \
	[ -z "$$failed" ]

clean:
	rm -rf $(BUILD)
