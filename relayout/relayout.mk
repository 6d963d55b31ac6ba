# ============================================================================
# relayout.mk
# Release 1.5: the corrected top laid out anew
# ============================================================================

RELAYOUT     := build/relayout
RELAYOUT_TOP := $(RELAYOUT)/$(TOP)

RELAYOUT_RTL := $(RELAYOUT)/rtl/acq_pkg.sv $(filter-out $(RELAYOUT)/rtl/acq_pkg.sv,$(patsubst rtl/%,$(RELAYOUT)/rtl/%,$(RTL)))

.PHONY: relayout-rtl relayout-bench-copy

# ----------------------------------------------------------------------------
# Patched copies of the RTL and the bench
# ----------------------------------------------------------------------------
# Release 1.4's copies with release 1.5's patches on top.
relayout-rtl: $(RELAYOUT)/rtl.stamp

$(RELAYOUT)/rtl.stamp: $(METAL)/rtl.stamp eco/rtl_1_5.patch
	rm -rf $(RELAYOUT)/rtl
	mkdir -p $(RELAYOUT)
	cp -r $(METAL)/rtl $(RELAYOUT)/rtl
	patch -p1 -s -d $(RELAYOUT) < eco/rtl_1_5.patch
	touch $@

relayout-bench-copy: $(RELAYOUT)/tb.stamp

$(RELAYOUT)/tb.stamp: $(METAL)/tb.stamp eco/tb_1_5.patch
	rm -rf $(RELAYOUT)/tb
	mkdir -p $(RELAYOUT)
	cp -r $(METAL)/tb $(RELAYOUT)/tb
	patch -p1 -s -d $(RELAYOUT) < eco/tb_1_5.patch
	touch $@

# ----------------------------------------------------------------------------
# Synthesis of the release 1.5 top
# ----------------------------------------------------------------------------
# The released script and constraints, with the release 1.5 copy as the RTL.
.PHONY: relayout-synth relayout-place relayout-route

relayout-synth: $(RELAYOUT_TOP)/synth.v

$(RELAYOUT_TOP)/synth.v: RTL = $(RELAYOUT_RTL)
$(RELAYOUT_TOP)/synth.v: $(RELAYOUT)/rtl.stamp flow/constraints/$(TOP).func.sdc tools/synth.tcl
	$(call synthesize,$(TOP),$(RELAYOUT_TOP),flow/constraints/$(TOP).func.sdc,$(PARTITION),\
	  $(TOP_UNITS),$(call SRAM_SLOW_LIB,$(CONTEXT_SRAM)) $(call SRAM_SLOW_LIB,$(LANE_SRAM)),\
	  $(call SRAM_LEF,$(CONTEXT_SRAM)))

# ----------------------------------------------------------------------------
# Layout of the top around release 1.3's partition
# ----------------------------------------------------------------------------
# The top's own flow, floorplan and scripts, in a build folder of its own.
# The flow finds the partition beside the top, so that folder links to
# release 1.3's partition and its views. The build folder is private to
# these rules and does not pass to their prerequisites.
relayout-place: $(RELAYOUT_TOP)/placed.def
relayout-route: $(RELAYOUT_TOP)/final.def

$(RELAYOUT)/$(PARTITION).stamp: $(SPARE_PARTITION_VIEWS)/$(PARTITION).lef
	mkdir -p $(RELAYOUT)
	ln -sfn $(CURDIR)/$(SPARE)/$(PARTITION) $(RELAYOUT)/$(PARTITION)
	touch $@

$(RELAYOUT_TOP)/placed.def: private BUILD := $(RELAYOUT)
$(RELAYOUT_TOP)/placed.def: $(RELAYOUT_TOP)/synth.v $(RELAYOUT)/$(PARTITION).stamp \
                            flow/$(TOP)/config.mk flow/constraints/$(TOP).func.sdc $(TOP_SCRIPTS)
	$(call place,$(TOP))

$(RELAYOUT_TOP)/final.def: private BUILD := $(RELAYOUT)
$(RELAYOUT_TOP)/final.def: $(RELAYOUT_TOP)/placed.def flow/scripts/merge_gds.py flow/scripts/eco_timing.tcl \
                           flow/scripts/corner_spef.tcl
	$(call route,$(TOP),$(CELL_GDS) $(call SRAM_GDS,$(CONTEXT_SRAM)) $(SPARE)/$(PARTITION)/final.gds,SPARE_TOP_LIBS)

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Release 1.3's plan and stage on the routed top: the same groups, mix,
# corridors and distance limit, placed among the new layout's registers.
# The stage tests held wires by their whole extent: a long Metal2 wire of
# ahb_hwdata[1] that starts 181 um below a west-strip group's centre ran
# over a new inverter's input, which then had no access point.
# The stage's folder sits as deep as the flow's, since the flow's technology
# file finds the LEFs from the DEF's folder.
RELAYOUT_SPARE         := build/relayout_spare
RELAYOUT_FINAL         := $(RELAYOUT_SPARE)/$(TOP)
RELAYOUT_SPARE_RESULTS := $(RELAYOUT_FINAL)/results/$(PLATFORM)/$(TOP)/base

.PHONY: relayout-spare

relayout-spare: $(RELAYOUT_FINAL)/final.def

# The capture logic fills the rows under the sample pins from 1198 to 1300 um
# to 75 to 93% of their area, with gaps of 2 to 11 um, and the rows below
# 1198 um are the context banks' halo. A group centred at 1243.6 um found no
# 35 free sites for its flop within 60 um, and one at 1228.5 um placed it
# 48 um off. The rows above 1300 um keep gaps of 15 to 49 um, so group
# centres in the band keep to its upper part.
RELAYOUT_SPARE_KEEP_OUT := --keep-out 2129.28,3354.24,1190,1265

$(RELAYOUT_FINAL)/plan.tsv: $(RELAYOUT_TOP)/final.def spare/plan_spares.py
	mkdir -p $(RELAYOUT_FINAL)
	python3 spare/plan_spares.py --def $(RELAYOUT_TOP)/final.def --units '$(SPARE_UNITS_$(TOP))' \
	  --groups $(SPARE_GROUPS_$(TOP)) --distance $(SPARE_PLANNED) $(RELAYOUT_SPARE_KEEP_OUT) \
	  $(SPARE_CORRIDORS_$(TOP)) --plan $@ 2>&1 | tee $(RELAYOUT_FINAL)/plan.log

$(RELAYOUT_FINAL)/final.def: $(RELAYOUT_FINAL)/plan.tsv spare/spare_cells.tcl flow/scripts/corner_spef.tcl \
                             flow/scripts/merge_gds.py
	rm -rf $(RELAYOUT_FINAL)/stage $(RELAYOUT_FINAL)/results $(RELAYOUT_FINAL)/objects
	mkdir -p $(RELAYOUT_FINAL)/stage $(RELAYOUT_SPARE_RESULTS)
	ln -sfn $(CURDIR)/$(RELAYOUT_TOP)/objects $(RELAYOUT_FINAL)/objects
	SPARE_START=$(RELAYOUT_TOP)/final.odb SPARE_PLAN=$(RELAYOUT_FINAL)/plan.tsv SPARE_OUT=$(RELAYOUT_FINAL)/stage \
	SPARE_RESULT=$(RELAYOUT_SPARE_RESULTS)/10_spare SPARE_SDC=flow/constraints/$(TOP).func.sdc \
	SPARE_LIBS_SLOW='$(call SPARE_TOP_LIBS,slow)' SPARE_LIBS_FAST='$(call SPARE_TOP_LIBS,fast)' \
	SPARE_RULES=$(EXTRACTION) SPARE_CAP_SLOW=$(CAP_SCALE_slow) SPARE_CAP_FAST=$(CAP_SCALE_fast) \
	SPARE_MIX='$(SPARE_MIX)' SPARE_SPREAD_UM=$(SPARE_SPREAD) SPARE_TIE=$(SPARE_TIE) SPARE_TIE_FANOUT=$(SPARE_TIE_FANOUT) \
	SPARE_LAYERS=$(ECO_LAYERS) SPARE_FILL_CELLS='$(ECO_FILL_CELLS)' SPARE_WHOLE_SHAPES=1 \
	SPARE_ROUTE_ARGS='$(ROUTER_ARGS)' \
	  $(call layout_script,spare/spare_cells.tcl,$(RELAYOUT_FINAL)/stage.log)
	for kind in def v odb; do cp $(RELAYOUT_SPARE_RESULTS)/10_spare.$$kind $(RELAYOUT_FINAL)/final.$$kind; done
	cp $(RELAYOUT_FINAL)/stage/groups.tsv $(RELAYOUT_FINAL)/groups.tsv
	klayout -b -r flow/scripts/merge_gds.py -rd tech=$(RELAYOUT_FINAL)/objects/$(PLATFORM)/$(TOP)/base/klayout.lyt \
	  -rd top=$(TOP) -rd def_file=$(RELAYOUT_SPARE_RESULTS)/10_spare.def \
	  -rd gds_files='$(CELL_GDS) $(call SRAM_GDS,$(CONTEXT_SRAM)) $(SPARE)/$(PARTITION)/final.gds' \
	  -rd out=$(RELAYOUT_FINAL)/final.gds 2>&1 | tee $(RELAYOUT_FINAL)/merge.log

# ----------------------------------------------------------------------------
# Views, chains, GDS and equivalence of the release 1.5 top
# ----------------------------------------------------------------------------
.PHONY: relayout-views relayout-chains relayout-check-gds relayout-equivalence relayout-handoff

relayout-views: $(RELAYOUT_FINAL)/views/$(TOP).lef

$(RELAYOUT_FINAL)/views/$(TOP).lef: $(RELAYOUT_FINAL)/final.def flow/scripts/write_views.tcl \
                                    flow/scripts/corner_spef.tcl flow/scripts/write_mode_sdc.tcl
	mkdir -p $(RELAYOUT_FINAL)/views
	grep -v '^set_driving_cell' flow/constraints/$(TOP).func.sdc > $(RELAYOUT_FINAL)/views/views.sdc
	$(foreach corner,$(CORNERS),\
	  VIEW_CORNER=$(corner) VIEW_ODB=$(RELAYOUT_FINAL)/final.odb VIEW_OUT=$(RELAYOUT_FINAL)/views \
	  VIEW_SPEF=$(RELAYOUT_FINAL)/spef VIEW_SDC=$(RELAYOUT_FINAL)/views/views.sdc VIEW_RULES=$(EXTRACTION) \
	  VIEW_CORRIDORS=0 VIEW_BLOAT=10 VIEW_CAP_SCALE=$(CAP_SCALE_$(corner)) \
	  VIEW_LIBS_$(shell echo $(corner) | tr a-z A-Z)='$(call SPARE_TOP_LIBS,$(corner))' \
	  $(call layout_script,flow/scripts/write_views.tcl,$(RELAYOUT_FINAL)/views/$(corner).log);)
	$(foreach mode,func shift,\
	  SDC_LIBS='$(call SPARE_TOP_LIBS,slow)' SDC_ODB=$(RELAYOUT_FINAL)/final.odb \
	  SDC_IN=flow/constraints/$(TOP).$(mode).sdc SDC_OUT=$(RELAYOUT_FINAL)/views/$(TOP).$(mode).sdc \
	  $(call layout_script,flow/scripts/write_mode_sdc.tcl,$(RELAYOUT_FINAL)/views/$(mode)_sdc.log);)

relayout-chains: $(RELAYOUT_FINAL)/scan_chains.txt

$(RELAYOUT_FINAL)/scan_chains.txt: $(RELAYOUT_FINAL)/final.def flow/scripts/write_scan_chains.tcl
	CHAIN_LEFS='$(SPARE_TOP_LEFS)' CHAIN_DEF=$< CHAIN_LIST=$@ \
	  $(call layout_script,flow/scripts/write_scan_chains.tcl,$(RELAYOUT_FINAL)/scan_chains.log)

# One top cell, the partition and SRAM layouts under their own names, and
# the views' ports against the RTL, at both levels.
relayout-check-gds: $(SPARE_PARTITION_VIEWS)/$(PARTITION).lef $(RELAYOUT_FINAL)/views/$(TOP).lef
	$(call spare_check_gds,$(PARTITION),$(LANE_SRAM),$(RTL))
	$(call spare_check_gds,$(TOP),$(PARTITION) $(CONTEXT_SRAM) $(LANE_SRAM),$(RELAYOUT_RTL),$(RELAYOUT_FINAL))

# The routed top with its spare cells against release 1.5's RTL, with the
# hints of its own synthesis.
relayout-equivalence: RTL = $(RELAYOUT_RTL)
relayout-equivalence: $(RELAYOUT_FINAL)/final.def
	rm -rf $(RELAYOUT_FINAL)/hints
	cp -r $(RELAYOUT_TOP)/hints $(RELAYOUT_FINAL)/hints
	$(call equivalence,../relayout_spare/$(TOP),$(TOP),$(RELAYOUT_FINAL)/final.v,$(PARTITION),\
	  $(call SRAM_SLOW_LIB,$(CONTEXT_SRAM)) $(call SRAM_SLOW_LIB,$(LANE_SRAM)),clk hclk,off,\
	  PARTITION_SCAN_FEEDS)

# Release 1.5's hand-off: the new top beside release 1.3's partition. It
# also makes the bench copy, which release 1.5's sign-off configurations
# read.
RELAYOUT_HANDOFF := $(BUILD)/handoff_1_5

relayout-handoff: $(RELAYOUT_FINAL)/views/$(TOP).lef $(RELAYOUT)/tb.stamp relayout-chains relayout-check-gds \
                  $(SPARE)/$(PARTITION)/scan_chains.txt
	rm -rf $(RELAYOUT_HANDOFF)
	for folder in $(SPARE)/$(PARTITION) $(RELAYOUT_FINAL); do \
	  level=$$(basename $$folder); \
	  mkdir -p $(RELAYOUT_HANDOFF)/$$level; \
	  cp $$folder/final.gds $(RELAYOUT_HANDOFF)/$$level/$$level.gds; \
	  cp $$folder/final.v $(RELAYOUT_HANDOFF)/$$level/$$level.v; \
	  cp $$folder/views/$$level.lef $$folder/scan_chains.txt $$folder/groups.tsv $(RELAYOUT_HANDOFF)/$$level/; \
	  for corner in $(CORNERS); do \
	    cp $$folder/views/$${level}_$$corner.lib $(RELAYOUT_HANDOFF)/$$level/; \
	    cp $$folder/spef/$$corner.spef $(RELAYOUT_HANDOFF)/$$level/$${level}_$$corner.spef; \
	  done; \
	  cp $$folder/views/$$level.func.sdc $$folder/views/$$level.shift.sdc $(RELAYOUT_HANDOFF)/$$level/; \
	done
	cd $(RELAYOUT_HANDOFF) && sha256sum */*.gds | tee gds.sha256

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
.PHONY: relayout-pictures

relayout-pictures: $(RELAYOUT_FINAL)/final.png $(RELAYOUT_FINAL)/spares.png $(RELAYOUT_TOP)/congestion.png

$(RELAYOUT_FINAL)/final.png: $(RELAYOUT_FINAL)/final.def flow/scripts/save_picture.tcl
	PICTURE_LEFS='$(SPARE_TOP_LEFS)' PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=2400 \
	$(call layout_picture,flow/scripts/save_picture.tcl,$(RELAYOUT_FINAL)/picture.log)

# The top with its spare groups marked; the viewer's selection needs its
# window, which runs off screen.
$(RELAYOUT_FINAL)/spares.png: $(RELAYOUT_FINAL)/final.def spare/spare_picture.tcl
	PICTURE_LEFS='$(SPARE_TOP_LEFS)' PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=2400 \
	QT_QPA_PLATFORM=offscreen $(VIEW_EXE) -gui -exit -no_init spare/spare_picture.tcl > $(RELAYOUT_FINAL)/spare_picture.log 2>&1

# Global-route overflow of the new top, as the router reported it before
# detailed routing.
$(RELAYOUT_TOP)/congestion.png: $(RELAYOUT_TOP)/final.def flow/scripts/congestion_map.py
	python3 flow/scripts/congestion_map.py --def $< --lef $(SPARE_TOP_LEFS) \
	  --report $(RELAYOUT_TOP)/reports/$(PLATFORM)/$(TOP)/base/congestion.rpt --png $@

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------
# The release 1.5 configurations' lock, design and bench checks, with
# coverage and mutants for both levels' own. Every run is made, and the
# target fails if any does.
.PHONY: relayout-bench relayout-timeout relayout-own-checks relayout-own-negative

relayout-bench: $(RELAYOUT)/rtl.stamp $(RELAYOUT)/tb.stamp
	status=0; \
	signoff run -j $(TOOL_THREADS) signoff/$(PARTITION)_1_3.toml --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/bench_$(PARTITION)_1_3 || status=1; \
	signoff run -j $(TOOL_THREADS) signoff/$(TOP)_1_5.toml --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/bench_$(TOP)_1_5 || status=1; \
	signoff run -j $(TOOL_THREADS) signoff/$(TOP)_1_5_timeout.toml --only lock,design,bench \
	  --out $(BUILD)/bench_$(TOP)_1_5_timeout || status=1; \
	exit $$status

# The hand-off time-out run on release 1.5's RTL, its synthesized and routed
# netlists, and with release 1.4's time-out planted back, which must fail it.
relayout-timeout: $(RELAYOUT_FINAL)/final.def $(RELAYOUT)/tb.stamp
	signoff run -j $(TOOL_THREADS) signoff/$(TOP)_1_5_timeout.toml --only lock,design,bench,gatesim,faults \
	  --out build/signoff/$(TOP)_1_5_timeout

# ----------------------------------------------------------------------------
# Own checks of release 1.5
# ----------------------------------------------------------------------------
# Release 1.3's checks on release 1.3's partition and the new top, with
# release 1.5's RTL, the directed benches of STATUS on their releases and the
# status crossing across short resets. The trace comparison keeps release
# 1.2's patched RTL against release 1.1.
RELAYOUT_LAYOUT     := $(RELAYOUT)/layout
RELAYOUT_OWN_CHECKS := $(SPARE_OWN_CHECKS) status-commit-1-4 status-reset

# The links are made under make -n too, so that a dry run finds the layouts.
relayout-own-checks: $(SPARE_PARTITION_VIEWS)/$(PARTITION).lef $(RELAYOUT_FINAL)/views/$(TOP).lef \
                     $(SPARE)/$(PARTITION)/scan_chains.txt $(RELAYOUT_FINAL)/scan_chains.txt
	+mkdir -p $(RELAYOUT_LAYOUT)
	+ln -sfn $(CURDIR)/$(SPARE)/$(PARTITION) $(RELAYOUT_LAYOUT)/$(PARTITION)
	+ln -sfn $(CURDIR)/$(RELAYOUT_FINAL) $(RELAYOUT_LAYOUT)/$(TOP)
	$(MAKE) --no-print-directory -f Makefile -f scripts/own.mk own-checks OWN=$(RELAYOUT)/own \
	  OWN_FLOW=$(RELAYOUT_LAYOUT) OWN_RTL='$(RELAYOUT_RTL)' OWN_CHECKS='$(RELAYOUT_OWN_CHECKS)' \
	  STATUS_COMMIT_1_4_RTL='$(RELAYOUT_RTL)' \
	  OWN_IDLE_LIMIT_PCT=10 OWN_PARTIAL_LIMIT_PCT=33 OWN_GATING_LIMIT_PCT=97 \
	  OWN_FLAT_SETUP_MARGIN=0.15 OWN_FLAT_HOLD_MARGIN=0.04

# Each new check of release 1.5 on its bad input.
RELAYOUT_OWN_NEGATIVES := negative-status-reset negative-reset-x negative-reset-x-frame

relayout-own-negative: $(RELAYOUT_FINAL)/views/$(TOP).lef
	+mkdir -p $(RELAYOUT_LAYOUT)
	+ln -sfn $(CURDIR)/$(SPARE)/$(PARTITION) $(RELAYOUT_LAYOUT)/$(PARTITION)
	+ln -sfn $(CURDIR)/$(RELAYOUT_FINAL) $(RELAYOUT_LAYOUT)/$(TOP)
	$(MAKE) --no-print-directory -f Makefile -f scripts/own.mk own-negative OWN=$(RELAYOUT)/own \
	  OWN_FLOW=$(RELAYOUT_LAYOUT) OWN_RTL='$(RELAYOUT_RTL)' OWN_NEGATIVES='$(RELAYOUT_OWN_NEGATIVES)'

# ----------------------------------------------------------------------------
# Checks of both release 1.5 levels
# ----------------------------------------------------------------------------
# Release 1.3's partition and the new top: the placed levels against their
# floorplan and scan targets, the routed levels against the router's rules,
# supplies, antennas and slack in each mode, the early sign-off of each
# placed level and the partition's netlist against its RTL. Each target runs
# both levels and fails if either does.
.PHONY: relayout-partition-views relayout-check-floorplan relayout-check-route relayout-early \
        relayout-partition-equivalence

relayout-partition-views: $(SPARE_PARTITION_VIEWS)/$(PARTITION).lef $(SPARE)/$(PARTITION)/scan_chains.txt

relayout-check-floorplan: $(BUILD)/$(PARTITION)/placed.def $(RELAYOUT_TOP)/placed.def
	status=0; \
	CHECK_LEVEL=$(PARTITION) CHECK_DEF=$(BUILD)/$(PARTITION)/placed.def \
	CHECK_CONFIG=flow/$(PARTITION)/config.mk CHECK_LEFS='$(PARTITION_LEFS)' \
	  $(call layout_script,flow/scripts/check_floorplan.tcl,$(BUILD)/$(PARTITION)/check_floorplan.log) \
	  || status=1; \
	CHECK_LEVEL=$(TOP) CHECK_DEF=$(RELAYOUT_TOP)/placed.def \
	CHECK_CONFIG=flow/$(TOP)/config.mk CHECK_LEFS='$(SPARE_TOP_LEFS)' \
	  $(call layout_script,flow/scripts/check_floorplan.tcl,$(RELAYOUT_TOP)/check_floorplan.log) \
	  || status=1; \
	exit $$status

# $(call relayout_check_route,LEVEL,FOLDER,LIBS)
define relayout_check_route
	mkdir -p $(2)/checks
	for mode in func shift; do \
	  CHECK_LEVEL=$(1) CHECK_MODE=$$mode CHECK_SDC=flow/constraints/$(1).$$mode.sdc \
	  CHECK_LAYOUT=$$([ $$mode = func ] && echo 1 || echo 0) CHECK_ODB=$(2)/final.odb \
	  CHECK_SPEF_DIR=$(2)/spef CHECK_OUT=$(2)/checks CHECK_PENDING=signoff/pending \
	  CHECK_LIBS_SLOW='$(call $(3),slow)' CHECK_LIBS_FAST='$(call $(3),fast)' \
	  $(call layout_script,flow/scripts/check_route.tcl,$(2)/checks/$$mode.log) || status=1; \
	done
endef

relayout-check-route: $(SPARE_PARTITION_VIEWS)/$(PARTITION).lef $(RELAYOUT_FINAL)/views/$(TOP).lef
	status=0; \
	$(call relayout_check_route,$(PARTITION),$(SPARE)/$(PARTITION),PARTITION_LIBS); \
	$(call relayout_check_route,$(TOP),$(RELAYOUT_FINAL),SPARE_TOP_LIBS); \
	exit $$status

relayout-early: $(BUILD)/$(PARTITION)/placed.def $(RELAYOUT_TOP)/placed.def
	status=0; \
	signoff run -j $(TOOL_THREADS) signoff/$(PARTITION)_1_3.toml --early $(BUILD)/$(PARTITION)/placed.def \
	  --out $(BUILD)/early_$(PARTITION)_1_3 || status=1; \
	signoff run -j $(TOOL_THREADS) signoff/$(TOP)_1_5.toml --early $(RELAYOUT_TOP)/placed.def \
	  --out $(BUILD)/early_$(TOP)_1_5 || status=1; \
	exit $$status

relayout-partition-equivalence: $(SPARE)/$(PARTITION)/final.def
	rm -rf $(SPARE)/$(PARTITION)/hints
	cp -r $(BUILD)/$(PARTITION)/hints $(SPARE)/$(PARTITION)/hints
	$(call equivalence,../spare/$(PARTITION),$(PARTITION),$(SPARE)/$(PARTITION)/final.v,,\
	  $(call SRAM_SLOW_LIB,$(LANE_SRAM)),clk,off)
