# ============================================================================
# spare.mk
# Release 1.3 spare cell stages of both levels
# ============================================================================

SPARE := build/spare

# ----------------------------------------------------------------------------
# Spare plan
# ----------------------------------------------------------------------------
# One group of each kind below, its inputs tied low through tie cells of at
# most seven loads each. The distance limit and the counts are derived in
# the specification, section on spare cells.
SPARE_MIX := sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 \
             sg13g2_mux2_1 1 sg13g2_buf_2 1 sg13g2_sdfrbpq_1 1
SPARE_TIE        := sg13g2_tielo
SPARE_TIE_FANOUT := 7
SPARE_DISTANCE   := 200
SPARE_PLANNED    := 190
SPARE_SPREAD     := 60

# least groups among the registers: 1% of the level's logic cells
SPARE_GROUPS_$(PARTITION) := 29
SPARE_GROUPS_$(TOP)       := 28
SPARE_UNITS_$(PARTITION)  := ^g_lane\[(\d+)\]
SPARE_UNITS_$(TOP)        := ^(u_[a-z_]+)

# The partition's pins lie on its west edge, and their nets fan in to the
# interface registers within 60 um of it. A group there would push those
# wires aside and change the pins' antenna areas in the abstract.
SPARE_KEEP_OUT_$(PARTITION) := --keep-out 0,60,0,1360.8

# Two groups up each corridor of rows beside the partitions: x range, y range
SPARE_CORRIDORS_$(TOP) := --corridor 0.48,37.92,30.24,1330.56,2 --corridor 1077.12,1092.48,30.24,1330.56,2 \
                          --corridor 4391.04,4406.40,30.24,1330.56,2

# ----------------------------------------------------------------------------
# Starts: release 1.1's partition and release 1.2's top
# ----------------------------------------------------------------------------
# Each stage starts only once the rebuilt database equals its release's.
.PHONY: spare-start-partition spare-start-top

spare-start-partition: $(BUILD)/$(PARTITION)/final.def $(BUILD)/$(PARTITION)/views/$(PARTITION).lef
	cd $(BUILD)/$(PARTITION) && sha256sum -c $(CURDIR)/spare/$(PARTITION)_1_1.sha256

spare-start-top: $(ECO_TOP)/final.def
	cd $(ECO_TOP) && sha256sum -c $(CURDIR)/spare/$(TOP)_1_2.sha256

SPARE_START_$(PARTITION) := $(BUILD)/$(PARTITION)
SPARE_START_$(TOP)       := $(ECO_TOP)

# ----------------------------------------------------------------------------
# Plans
# ----------------------------------------------------------------------------
$(SPARE)/%/plan.tsv: spare/plan_spares.py
	$(MAKE) --no-print-directory spare-start-$(if $(filter $(TOP),$*),top,partition)
	mkdir -p $(SPARE)/$*
	python3 spare/plan_spares.py --def $(SPARE_START_$*)/final.def --units '$(SPARE_UNITS_$*)' \
	  --groups $(SPARE_GROUPS_$*) --distance $(SPARE_PLANNED) $(SPARE_KEEP_OUT_$*) $(SPARE_CORRIDORS_$*) --plan $@ \
	  2>&1 | tee $(SPARE)/$*/plan.log

# ----------------------------------------------------------------------------
# Spare stages
# ----------------------------------------------------------------------------
# The results folder sits as deep as the flow's, whose technology file finds
# the LEFs from the DEF's folder.
SPARE_RESULTS = $(SPARE)/$(1)/results/$(PLATFORM)/$(1)/base

# The top reads the partition's Liberty as the partition's stage writes it.
SPARE_PARTITION_VIEWS := $(SPARE)/$(PARTITION)/views
SPARE_TOP_LIBS = $(CELL_LIB_$(1)) $(call SRAM_LIB,$(CONTEXT_SRAM),$(1)) $(SPARE_PARTITION_VIEWS)/$(PARTITION)_$(1).lib

# $(call spare_stage,LEVEL,LIBS,FLOW_OBJECTS,GDS_FILES)
define spare_stage
	$(MAKE) --no-print-directory spare-start-$(if $(filter $(TOP),$(1)),top,partition)
	rm -rf $(SPARE)/$(1)/stage $(SPARE)/$(1)/results $(SPARE)/$(1)/objects
	mkdir -p $(SPARE)/$(1)/stage $(call SPARE_RESULTS,$(1))
	ln -sfn $(CURDIR)/$(3) $(SPARE)/$(1)/objects
	SPARE_START=$(SPARE_START_$(1))/final.odb SPARE_PLAN=$(SPARE)/$(1)/plan.tsv SPARE_OUT=$(SPARE)/$(1)/stage \
	SPARE_RESULT=$(call SPARE_RESULTS,$(1))/10_spare SPARE_SDC=flow/constraints/$(1).func.sdc \
	SPARE_LIBS_SLOW='$(call $(2),slow)' SPARE_LIBS_FAST='$(call $(2),fast)' \
	SPARE_RULES=$(EXTRACTION) SPARE_CAP_SLOW=$(CAP_SCALE_slow) SPARE_CAP_FAST=$(CAP_SCALE_fast) \
	SPARE_MIX='$(SPARE_MIX)' SPARE_SPREAD_UM=$(SPARE_SPREAD) SPARE_TIE=$(SPARE_TIE) SPARE_TIE_FANOUT=$(SPARE_TIE_FANOUT) \
	SPARE_LAYERS=$(ECO_LAYERS) SPARE_FILL_CELLS='$(ECO_FILL_CELLS)' \
	SPARE_ROUTE_ARGS='$(ROUTER_ARGS)' \
	  $(call layout_script,spare/spare_cells.tcl,$(SPARE)/$(1)/stage.log)
	for kind in def v odb; do cp $(call SPARE_RESULTS,$(1))/10_spare.$$kind $(SPARE)/$(1)/final.$$kind; done
	cp $(SPARE)/$(1)/stage/groups.tsv $(SPARE)/$(1)/groups.tsv
	klayout -b -r flow/scripts/merge_gds.py -rd tech=$(SPARE)/$(1)/objects/$(PLATFORM)/$(1)/base/klayout.lyt -rd top=$(1) \
	  -rd def_file=$(call SPARE_RESULTS,$(1))/10_spare.def -rd gds_files='$(4)' \
	  -rd out=$(SPARE)/$(1)/final.gds 2>&1 | tee $(SPARE)/$(1)/merge.log
endef

.PHONY: spare-partition spare-top

spare-partition: $(SPARE)/$(PARTITION)/final.def
spare-top: $(SPARE)/$(TOP)/final.def

$(SPARE)/$(PARTITION)/final.def: $(SPARE)/$(PARTITION)/plan.tsv spare/spare_cells.tcl flow/scripts/corner_spef.tcl \
                                 flow/scripts/merge_gds.py
	$(call spare_stage,$(PARTITION),PARTITION_LIBS,$(BUILD)/$(PARTITION)/objects,\
	  $(CELL_GDS) $(call SRAM_GDS,$(LANE_SRAM)))

$(SPARE)/$(TOP)/final.def: $(SPARE)/$(TOP)/plan.tsv $(SPARE_PARTITION_VIEWS)/$(PARTITION).lef spare/spare_cells.tcl \
                           flow/scripts/corner_spef.tcl flow/scripts/merge_gds.py
	$(call spare_stage,$(TOP),SPARE_TOP_LIBS,$(BUILD)/$(TOP)/objects,\
	  $(CELL_GDS) $(call SRAM_GDS,$(CONTEXT_SRAM)) $(SPARE)/$(PARTITION)/final.gds)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# As the released levels' views, one corner a session. The partition's
# abstract must equal release 1.1's, which the top's database holds.
# $(call spare_views,LEVEL,LIBS,CORRIDORS,BLOAT)
define spare_views
	mkdir -p $(SPARE)/$(1)/views
	grep -v '^set_driving_cell' flow/constraints/$(1).func.sdc > $(SPARE)/$(1)/views/views.sdc
	$(foreach corner,$(CORNERS),\
	  VIEW_CORNER=$(corner) VIEW_ODB=$(SPARE)/$(1)/final.odb VIEW_OUT=$(SPARE)/$(1)/views \
	  VIEW_SPEF=$(SPARE)/$(1)/spef VIEW_SDC=$(SPARE)/$(1)/views/views.sdc VIEW_RULES=$(EXTRACTION) \
	  VIEW_CORRIDORS=$(3) VIEW_BLOAT=$(4) VIEW_CAP_SCALE=$(CAP_SCALE_$(corner)) \
	  VIEW_LIBS_$(shell echo $(corner) | tr a-z A-Z)='$(call $(2),$(corner))' \
	  $(call layout_script,flow/scripts/write_views.tcl,$(SPARE)/$(1)/views/$(corner).log);)
	$(foreach mode,func shift,\
	  SDC_LIBS='$(call $(2),slow)' SDC_ODB=$(SPARE)/$(1)/final.odb SDC_IN=flow/constraints/$(1).$(mode).sdc \
	  SDC_OUT=$(SPARE)/$(1)/views/$(1).$(mode).sdc \
	  $(call layout_script,flow/scripts/write_mode_sdc.tcl,$(SPARE)/$(1)/views/$(mode)_sdc.log);)
endef

.PHONY: spare-views

spare-views: $(SPARE_PARTITION_VIEWS)/$(PARTITION).lef $(SPARE)/$(TOP)/views/$(TOP).lef

$(SPARE_PARTITION_VIEWS)/$(PARTITION).lef: $(SPARE)/$(PARTITION)/final.def flow/scripts/write_views.tcl \
                                           flow/scripts/corner_spef.tcl flow/scripts/write_mode_sdc.tcl
	$(call spare_views,$(PARTITION),PARTITION_LIBS,1,3)
	cmp $(SPARE_PARTITION_VIEWS)/$(PARTITION).lef $(PARTITION_VIEWS)/$(PARTITION).lef \
	  && echo "spare: the partition's abstract equals release 1.1's"

$(SPARE)/$(TOP)/views/$(TOP).lef: $(SPARE)/$(TOP)/final.def flow/scripts/write_views.tcl \
                                  flow/scripts/corner_spef.tcl flow/scripts/write_mode_sdc.tcl
	$(call spare_views,$(TOP),SPARE_TOP_LIBS,0,10)

# ----------------------------------------------------------------------------
# Chains, GDS and equivalence
# ----------------------------------------------------------------------------
.PHONY: spare-chains spare-check-gds spare-equivalence

SPARE_PARTITION_LEFS = $(PARTITION_LEFS)
SPARE_TOP_LEFS        = $(TECH_LEF) $(CELL_LEF) $(call SRAM_LEF,$(CONTEXT_SRAM)) $(SPARE_PARTITION_VIEWS)/$(PARTITION).lef

spare-chains: $(SPARE)/$(PARTITION)/scan_chains.txt $(SPARE)/$(TOP)/scan_chains.txt

$(SPARE)/$(PARTITION)/scan_chains.txt: $(SPARE)/$(PARTITION)/final.def flow/scripts/write_scan_chains.tcl
	CHAIN_LEFS='$(SPARE_PARTITION_LEFS)' CHAIN_DEF=$< CHAIN_LIST=$@ \
	  $(call layout_script,flow/scripts/write_scan_chains.tcl,$(SPARE)/$(PARTITION)/scan_chains.log)

$(SPARE)/$(TOP)/scan_chains.txt: $(SPARE)/$(TOP)/final.def flow/scripts/write_scan_chains.tcl
	CHAIN_LEFS='$(SPARE_TOP_LEFS)' CHAIN_DEF=$< CHAIN_LIST=$@ \
	  $(call layout_script,flow/scripts/write_scan_chains.tcl,$(SPARE)/$(TOP)/scan_chains.log)

# $(call spare_check_gds,LEVEL,BLOCKS,RTL[,FOLDER])
# FOLDER defaults to the level's spare stage.
define spare_check_gds
	klayout -b -r flow/scripts/check_gds.py -rd gds=$(or $(4),$(SPARE)/$(1))/final.gds -rd top=$(1) \
	  -rd blocks='$(2)' 2>&1 | tee $(or $(4),$(SPARE)/$(1))/check_gds.log
	mkdir -p $(or $(4),$(SPARE)/$(1))/check_views && rm -f $(or $(4),$(SPARE)/$(1))/check_views/*.json
	yosys -q -l $(or $(4),$(SPARE)/$(1))/check_views/rtl.log -p "read_liberty -lib $(VIEW_CHECK_LIBS); \
	  read_slang --top $(1) --dump-ast --ast-compilation-only $(3)" > $(or $(4),$(SPARE)/$(1))/check_views/rtl.json
	yosys -q -l $(or $(4),$(SPARE)/$(1))/check_views/netlist.log -p "read_verilog -lib $(or $(4),$(SPARE)/$(1))/final.v; \
	  write_json $(or $(4),$(SPARE)/$(1))/check_views/netlist.json"
	python3 flow/scripts/check_views.py --top $(1) --rtl $(or $(4),$(SPARE)/$(1))/check_views/rtl.json \
	  --netlist $(or $(4),$(SPARE)/$(1))/check_views/netlist.json --lef $(or $(4),$(SPARE)/$(1))/views/$(1).lef \
	  --liberty $(foreach corner,$(CORNERS),$(or $(4),$(SPARE)/$(1))/views/$(1)_$(corner).lib) 2>&1 | tee $(or $(4),$(SPARE)/$(1))/check_views/check_views.log
endef

spare-check-gds: $(SPARE_PARTITION_VIEWS)/$(PARTITION).lef $(SPARE)/$(TOP)/views/$(TOP).lef
	$(call spare_check_gds,$(PARTITION),$(LANE_SRAM),$(RTL))
	$(call spare_check_gds,$(TOP),$(PARTITION) $(CONTEXT_SRAM) $(LANE_SRAM),$(ECO_RTL))

# Both final netlists against their RTL: the partition's against the
# released RTL, the top's against the patched RTL. Each job reads the hints
# of its level's synthesis.
spare-equivalence: RTL = $(ECO_RTL)
spare-equivalence: $(SPARE)/$(PARTITION)/final.def $(SPARE)/$(TOP)/final.def
	rm -rf $(SPARE)/$(PARTITION)/hints $(SPARE)/$(TOP)/hints
	cp -r $(BUILD)/$(PARTITION)/hints $(SPARE)/$(PARTITION)/hints
	cp -r $(ECO_TOP)/hints $(SPARE)/$(TOP)/hints
	status=0; \
	( $(call equivalence,../spare/$(PARTITION),$(PARTITION),$(SPARE)/$(PARTITION)/final.v,,\
	  $(call SRAM_SLOW_LIB,$(LANE_SRAM)),clk,off) ) || status=1; \
	( $(call equivalence,../spare/$(TOP),$(TOP),$(SPARE)/$(TOP)/final.v,$(PARTITION),\
	  $(call SRAM_SLOW_LIB,$(CONTEXT_SRAM)) $(call SRAM_SLOW_LIB,$(LANE_SRAM)),clk hclk,off,\
	  PARTITION_SCAN_FEEDS) ) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
SPARE_HANDOFF := $(BUILD)/handoff_1_3

.PHONY: spare-handoff

spare-handoff: spare-views spare-chains spare-check-gds
	rm -rf $(SPARE_HANDOFF)
	for level in $(PARTITION) $(TOP); do \
	  mkdir -p $(SPARE_HANDOFF)/$$level; \
	  cp $(SPARE)/$$level/final.gds $(SPARE_HANDOFF)/$$level/$$level.gds; \
	  cp $(SPARE)/$$level/final.v $(SPARE_HANDOFF)/$$level/$$level.v; \
	  cp $(SPARE)/$$level/views/$$level.lef $(SPARE)/$$level/scan_chains.txt $(SPARE)/$$level/groups.tsv \
	    $(SPARE_HANDOFF)/$$level/; \
	  for corner in $(CORNERS); do \
	    cp $(SPARE)/$$level/views/$${level}_$$corner.lib $(SPARE_HANDOFF)/$$level/; \
	    cp $(SPARE)/$$level/spef/$$corner.spef $(SPARE_HANDOFF)/$$level/$${level}_$$corner.spef; \
	  done; \
	  cp $(SPARE)/$$level/views/$$level.func.sdc $(SPARE)/$$level/views/$$level.shift.sdc $(SPARE_HANDOFF)/$$level/; \
	done
	cd $(SPARE_HANDOFF) && sha256sum */*.gds | tee gds.sha256

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------
# The release 1.3 configurations' lock, design and bench checks. Both run,
# and the target fails if either does.
.PHONY: spare-bench

spare-bench: $(ECO)/rtl.stamp $(ECO)/tb.stamp
	status=0; \
	signoff run -j $(TOOL_THREADS) signoff/$(PARTITION)_1_3.toml --only lock,design,bench \
	  --out $(BUILD)/bench_$(PARTITION)_1_3 || status=1; \
	signoff run -j $(TOOL_THREADS) signoff/$(TOP)_1_3.toml --only lock,design,bench \
	  --out $(BUILD)/bench_$(TOP)_1_3 || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Own checks of release 1.3
# ----------------------------------------------------------------------------
# The groups of both levels against the plan's rules: every spare input tied
# within its group, every output open, every register within the distance
# of a group centre, no cell far from its centre, and at least 1% of the
# level's logic cells as spares.
SPARE_LEAST_SHARE := 1.0

# $(call spare_groups,LEVEL,DISTANCE,OUT)
# A metal-only ECO's plan, given as SPARE_USED_LEVEL, names the spare cells
# that it wired in.
spare_groups = python3 spare/check_spares.py --level $(1) --liberty $(call own_libs,typ) \
  --netlist $(OWN_FLOW)/$(1)/final.v --def $(OWN_FLOW)/$(1)/final.def --distance $(2) \
  --spread $(SPARE_SPREAD) --least-share $(SPARE_LEAST_SHARE) --table $(3) \
  $(if $(SPARE_USED_$(1)),--used $(SPARE_USED_$(1)))

.PHONY: spare-groups negative-spare-groups spare-own-checks

spare-groups:
	mkdir -p $(OWN)/spare
	status=0; \
	$(call spare_groups,$(PARTITION),$(SPARE_DISTANCE),$(OWN)/spare/$(PARTITION).tsv) || status=1; \
	$(call spare_groups,$(TOP),$(SPARE_DISTANCE),$(OWN)/spare/$(TOP).tsv) || status=1; \
	exit $$status

# A distance limit of 100 um, half the planned one, must fail at both levels.
negative-spare-groups:
	mkdir -p $(OWN_NEGATIVE)/spare
	$(call own_expect_fail,spare-groups-partition,$(call spare_groups,$(PARTITION),100,$(OWN_NEGATIVE)/spare/$(PARTITION).tsv))
	$(call own_expect_fail,spare-groups-top,$(call spare_groups,$(TOP),100,$(OWN_NEGATIVE)/spare/$(TOP).tsv))

# The project's own checks on both release 1.3 layouts, with the patched RTL
# and release 1.3's targets. The trace comparison takes release 1.1 as its
# reference, as for release 1.2.
SPARE_LAYOUT := $(SPARE)/layout
SPARE_OWN_CHECKS := $(filter-out rtl-trace-compare,$(OWN_CHECKS)) eco-trace-compare spare-groups \
                    current-density timing-model shift-skew status-commit

# The links are made under make -n too, so that a dry run finds the layouts.
spare-own-checks: $(SPARE_PARTITION_VIEWS)/$(PARTITION).lef $(SPARE)/$(TOP)/views/$(TOP).lef \
                  $(SPARE)/$(PARTITION)/scan_chains.txt $(SPARE)/$(TOP)/scan_chains.txt
	+mkdir -p $(SPARE_LAYOUT)
	+ln -sfn $(CURDIR)/$(SPARE)/$(PARTITION) $(SPARE_LAYOUT)/$(PARTITION)
	+ln -sfn $(CURDIR)/$(SPARE)/$(TOP) $(SPARE_LAYOUT)/$(TOP)
	$(MAKE) --no-print-directory -f Makefile -f scripts/own.mk own-checks OWN=$(SPARE)/own OWN_FLOW=$(SPARE_LAYOUT) \
	  OWN_RTL='$(ECO_RTL)' OWN_CHECKS='$(SPARE_OWN_CHECKS)' \
	  OWN_IDLE_LIMIT_PCT=10 OWN_PARTIAL_LIMIT_PCT=33 OWN_GATING_LIMIT_PCT=97 \
	  OWN_FLAT_SETUP_MARGIN=0.15 OWN_FLAT_HOLD_MARGIN=0.04

# Each new check of release 1.3 on its bad input, on the release 1.3 layouts.
SPARE_OWN_NEGATIVES := negative-spare-groups negative-current-density negative-timing-model negative-shift-skew \
                       negative-status-commit

.PHONY: spare-own-negative

spare-own-negative: $(SPARE_PARTITION_VIEWS)/$(PARTITION).lef $(SPARE)/$(TOP)/views/$(TOP).lef
	+mkdir -p $(SPARE_LAYOUT)
	+ln -sfn $(CURDIR)/$(SPARE)/$(PARTITION) $(SPARE_LAYOUT)/$(PARTITION)
	+ln -sfn $(CURDIR)/$(SPARE)/$(TOP) $(SPARE_LAYOUT)/$(TOP)
	$(MAKE) --no-print-directory -f Makefile -f scripts/own.mk own-negative OWN=$(SPARE)/own OWN_FLOW=$(SPARE_LAYOUT) \
	  OWN_RTL='$(ECO_RTL)' OWN_NEGATIVES='$(SPARE_OWN_NEGATIVES)'

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# Each level with its spare cells marked; the viewer's selection needs its
# window, which runs off screen.
.PHONY: spare-pictures

spare-pictures: $(SPARE)/$(PARTITION)/spares.png $(SPARE)/$(TOP)/spares.png

$(SPARE)/$(PARTITION)/spares.png: $(SPARE)/$(PARTITION)/final.def spare/spare_picture.tcl
	PICTURE_LEFS='$(SPARE_PARTITION_LEFS)' PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=900 \
	QT_QPA_PLATFORM=offscreen $(VIEW_EXE) -gui -exit -no_init spare/spare_picture.tcl > $(SPARE)/$(PARTITION)/picture.log 2>&1

$(SPARE)/$(TOP)/spares.png: $(SPARE)/$(TOP)/final.def $(SPARE_PARTITION_VIEWS)/$(PARTITION).lef spare/spare_picture.tcl
	PICTURE_LEFS='$(SPARE_TOP_LEFS)' PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=2400 \
	QT_QPA_PLATFORM=offscreen $(VIEW_EXE) -gui -exit -no_init spare/spare_picture.tcl > $(SPARE)/$(TOP)/picture.log 2>&1
