# ============================================================================
# metal.mk
# Release 1.4 metal-only ECO of the top level on release 1.3's spare cells
# ============================================================================

METAL     := build/metal
METAL_TOP := $(METAL)/$(TOP)

METAL_RTL := $(METAL)/rtl/acq_pkg.sv $(filter-out $(METAL)/rtl/acq_pkg.sv,$(patsubst rtl/%,$(METAL)/rtl/%,$(RTL)))

.PHONY: metal-rtl metal-bench-copy metal-synth

# ----------------------------------------------------------------------------
# Patched copies of the RTL and the bench
# ----------------------------------------------------------------------------
# Release 1.2's patched copies with release 1.4's patches on top.
metal-rtl: $(METAL)/rtl.stamp

$(METAL)/rtl.stamp: $(ECO)/rtl.stamp eco/rtl_1_4.patch
	rm -rf $(METAL)/rtl
	mkdir -p $(METAL)
	cp -r $(ECO)/rtl $(METAL)/rtl
	patch -p1 -s -d $(METAL) < eco/rtl_1_4.patch
	touch $@

metal-bench-copy: $(METAL)/tb.stamp

$(METAL)/tb.stamp: $(ECO)/tb.stamp eco/tb_1_4.patch
	rm -rf $(METAL)/tb
	mkdir -p $(METAL)
	cp -r $(ECO)/tb $(METAL)/tb
	patch -p1 -s -d $(METAL) < eco/tb_1_4.patch
	touch $@

# ----------------------------------------------------------------------------
# Synthesis of the release 1.4 top
# ----------------------------------------------------------------------------
# The released script and constraints, with the release 1.4 copy as the RTL.
metal-synth: $(METAL_TOP)/synth.v

$(METAL_TOP)/synth.v: RTL = $(METAL_RTL)
$(METAL_TOP)/synth.v: $(METAL)/rtl.stamp flow/constraints/$(TOP).func.sdc tools/synth.tcl
	$(call synthesize,$(TOP),$(METAL_TOP),flow/constraints/$(TOP).func.sdc,$(PARTITION),\
	  $(TOP_UNITS),$(call SRAM_SLOW_LIB,$(CONTEXT_SRAM)) $(call SRAM_SLOW_LIB,$(LANE_SRAM)),\
	  $(call SRAM_LEF,$(CONTEXT_SRAM)))

# ----------------------------------------------------------------------------
# Start: release 1.3's routed top
# ----------------------------------------------------------------------------
# The stage starts only once the rebuilt top, and the partition that it
# holds, equal release 1.3's release run byte for byte.
.PHONY: metal-start

metal-start: $(SPARE)/$(TOP)/final.def $(SPARE_PARTITION_VIEWS)/$(PARTITION).lef
	cd $(SPARE)/$(TOP) && sha256sum -c $(CURDIR)/metal/$(TOP)_1_3.sha256

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
# The logic that differs between release 1.3's and release 1.4's synthesized
# tops, mapped onto release 1.3's spare gates.
METAL_PLAN := $(METAL_TOP)/plan.tsv

metal-plan: $(METAL_PLAN)

$(METAL_PLAN): $(METAL_TOP)/synth.v $(ECO_TOP)/synth.v metal/plan_metal_eco.py eco/cone_patch.py
	$(MAKE) --no-print-directory metal-start
	python3 metal/plan_metal_eco.py --liberty $(CELL_LIB_typ) $(ECO_MACRO_OUTPUTS) \
	  --before $(ECO_TOP)/synth.v --after $(METAL_TOP)/synth.v --routed $(SPARE)/$(TOP)/final.v \
	  --def $(SPARE)/$(TOP)/final.def --groups $(SPARE)/$(TOP)/groups.tsv \
	  --plan $@ --report $(METAL_TOP)/plan.txt 2>&1 | tee $(METAL_TOP)/plan.log

# ----------------------------------------------------------------------------
# Metal-only ECO
# ----------------------------------------------------------------------------
# Only connections change, and only the changed nets are routed, below
# Metal5. The results folder sits as deep as the flow's, whose technology
# file finds the LEFs from the DEF's folder: the partition's abstract among
# them, without which the GDS merge places the mirrored partitions a block's
# width off with only a warning.
METAL_RESULTS       := $(METAL_TOP)/results/$(PLATFORM)/$(TOP)/base
METAL_LAYERS        := Metal2-Metal4
METAL_FROZEN_LAYERS := Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
METAL_POINTS        := ahb_hrdata[1]

.PHONY: metal-plan metal-route

metal-route: $(METAL_TOP)/final.def

$(METAL_TOP)/final.def: $(METAL_PLAN) metal/metal_eco.tcl flow/scripts/corner_spef.tcl flow/scripts/merge_gds.py
	$(MAKE) --no-print-directory metal-start
	rm -rf $(METAL_TOP)/stage $(METAL_TOP)/results $(METAL_TOP)/objects
	mkdir -p $(METAL_TOP)/stage $(METAL_RESULTS)
	ln -sfn $(CURDIR)/$(BUILD)/$(TOP)/objects $(METAL_TOP)/objects
	ln -sfn $(CURDIR)/$(SPARE)/$(PARTITION) $(METAL)/$(PARTITION)
	METAL_START=$(SPARE)/$(TOP)/final.odb METAL_PLAN=$(METAL_PLAN) METAL_OUT=$(METAL_TOP)/stage \
	METAL_RESULT=$(METAL_RESULTS)/11_metal METAL_SDC=flow/constraints/$(TOP).func.sdc \
	METAL_LIBS_SLOW='$(call SPARE_TOP_LIBS,slow)' METAL_LIBS_FAST='$(call SPARE_TOP_LIBS,fast)' \
	METAL_RULES=$(EXTRACTION) METAL_CAP_SLOW=$(CAP_SCALE_slow) METAL_CAP_FAST=$(CAP_SCALE_fast) \
	METAL_LAYERS=$(METAL_LAYERS) METAL_FROZEN_LAYERS='$(METAL_FROZEN_LAYERS)' METAL_POINTS='$(METAL_POINTS)' \
	METAL_ROUTE_ARGS='$(ROUTER_ARGS)' \
	  $(call layout_script,metal/metal_eco.tcl,$(METAL_TOP)/stage.log)
	for kind in def v odb; do cp $(METAL_RESULTS)/11_metal.$$kind $(METAL_TOP)/final.$$kind; done
	klayout -b -r flow/scripts/merge_gds.py -rd tech=$(METAL_TOP)/objects/$(PLATFORM)/$(TOP)/base/klayout.lyt -rd top=$(TOP) \
	  -rd def_file=$(METAL_RESULTS)/11_metal.def \
	  -rd gds_files='$(CELL_GDS) $(call SRAM_GDS,$(CONTEXT_SRAM)) $(SPARE)/$(PARTITION)/final.gds' \
	  -rd out=$(METAL_TOP)/final.gds 2>&1 | tee $(METAL_TOP)/merge.log

# ----------------------------------------------------------------------------
# Checks and views of the ECO'd top
# ----------------------------------------------------------------------------
# The ECO'd netlist against release 1.4's RTL, with the hints of its own
# synthesis.
.PHONY: metal-equivalence metal-views metal-chains metal-check-gds metal-handoff metal-picture

metal-equivalence: RTL = $(METAL_RTL)
metal-equivalence: $(METAL_TOP)/final.def
	$(call equivalence,../metal/$(TOP),$(TOP),$(METAL_TOP)/final.v,$(PARTITION),\
	  $(call SRAM_SLOW_LIB,$(CONTEXT_SRAM)) $(call SRAM_SLOW_LIB,$(LANE_SRAM)),clk hclk,off,\
	  PARTITION_SCAN_FEEDS)

# Parasitics, Liberty and the abstract, one corner a session, and each
# mode's constraints, beside release 1.3's partition.
metal-views: $(METAL_TOP)/views/$(TOP).lef

$(METAL_TOP)/views/$(TOP).lef: $(METAL_TOP)/final.def flow/scripts/write_views.tcl flow/scripts/corner_spef.tcl \
                               flow/scripts/write_mode_sdc.tcl
	mkdir -p $(METAL_TOP)/views
	grep -v '^set_driving_cell' flow/constraints/$(TOP).func.sdc > $(METAL_TOP)/views/views.sdc
	$(foreach corner,$(CORNERS),\
	  VIEW_CORNER=$(corner) VIEW_ODB=$(METAL_TOP)/final.odb VIEW_OUT=$(METAL_TOP)/views \
	  VIEW_SPEF=$(METAL_TOP)/spef VIEW_SDC=$(METAL_TOP)/views/views.sdc VIEW_RULES=$(EXTRACTION) \
	  VIEW_CORRIDORS=0 VIEW_BLOAT=10 VIEW_CAP_SCALE=$(CAP_SCALE_$(corner)) \
	  VIEW_LIBS_$(shell echo $(corner) | tr a-z A-Z)='$(call SPARE_TOP_LIBS,$(corner))' \
	  $(call layout_script,flow/scripts/write_views.tcl,$(METAL_TOP)/views/$(corner).log);)
	$(foreach mode,func shift,\
	  SDC_LIBS='$(call SPARE_TOP_LIBS,slow)' SDC_ODB=$(METAL_TOP)/final.odb SDC_IN=flow/constraints/$(TOP).$(mode).sdc \
	  SDC_OUT=$(METAL_TOP)/views/$(TOP).$(mode).sdc \
	  $(call layout_script,flow/scripts/write_mode_sdc.tcl,$(METAL_TOP)/views/$(mode)_sdc.log);)

metal-chains: $(METAL_TOP)/scan_chains.txt

$(METAL_TOP)/scan_chains.txt: $(METAL_TOP)/final.def flow/scripts/write_scan_chains.tcl
	CHAIN_LEFS='$(SPARE_TOP_LEFS)' CHAIN_DEF=$< CHAIN_LIST=$@ \
	  $(call layout_script,flow/scripts/write_scan_chains.tcl,$(METAL_TOP)/scan_chains.log)

# One top cell, the partition and SRAM layouts under their own names, and
# the views' ports against release 1.4's RTL.
metal-check-gds: $(METAL_TOP)/views/$(TOP).lef
	$(call spare_check_gds,$(TOP),$(PARTITION) $(CONTEXT_SRAM) $(LANE_SRAM),$(METAL_RTL),$(METAL_TOP))

# Release 1.4's hand-off: the ECO'd top beside release 1.3's partition. It
# also makes the bench copy, which release 1.4's sign-off configurations read,
# as release 1.2's hand-off does.
METAL_HANDOFF := $(BUILD)/handoff_1_4

metal-handoff: $(METAL_TOP)/views/$(TOP).lef $(METAL)/tb.stamp metal-chains metal-check-gds spare-handoff
	rm -rf $(METAL_HANDOFF)
	mkdir -p $(METAL_HANDOFF)/$(TOP)
	cp -r $(SPARE_HANDOFF)/$(PARTITION) $(METAL_HANDOFF)/
	cp $(METAL_TOP)/final.gds $(METAL_HANDOFF)/$(TOP)/$(TOP).gds
	cp $(METAL_TOP)/final.v $(METAL_HANDOFF)/$(TOP)/$(TOP).v
	cp $(METAL_TOP)/views/$(TOP).lef $(METAL_TOP)/scan_chains.txt $(SPARE)/$(TOP)/groups.tsv $(METAL_PLAN) \
	  $(METAL_HANDOFF)/$(TOP)/
	for corner in $(CORNERS); do \
	  cp $(METAL_TOP)/views/$(TOP)_$$corner.lib $(METAL_HANDOFF)/$(TOP)/; \
	  cp $(METAL_TOP)/spef/$$corner.spef $(METAL_HANDOFF)/$(TOP)/$(TOP)_$$corner.spef; \
	done
	cp $(METAL_TOP)/views/$(TOP).func.sdc $(METAL_TOP)/views/$(TOP).shift.sdc $(METAL_HANDOFF)/$(TOP)/
	cd $(METAL_HANDOFF) && sha256sum */*.gds | tee gds.sha256

# The top with the used spare cells and the routed nets marked
metal-picture: $(METAL_TOP)/metal.png

$(METAL_TOP)/metal.png: $(METAL_TOP)/final.def $(METAL_PLAN) metal/metal_picture.tcl
	PICTURE_LEFS='$(SPARE_TOP_LEFS)' PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_PLAN=$(METAL_PLAN) PICTURE_WIDTH=1600 \
	QT_QPA_PLATFORM=offscreen $(VIEW_EXE) -gui -exit -no_init metal/metal_picture.tcl > $(METAL_TOP)/picture.log 2>&1

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------
# The release 1.4 configurations' lock, design and bench checks. Both run,
# and the target fails if either does.
.PHONY: metal-bench metal-transfer metal-own-checks metal-own-negative

metal-bench: $(METAL)/rtl.stamp $(METAL)/tb.stamp
	status=0; \
	signoff run -j $(TOOL_THREADS) signoff/$(TOP)_1_4.toml --only lock,design,bench \
	  --out $(BUILD)/bench_$(TOP)_1_4 || status=1; \
	signoff run -j $(TOOL_THREADS) signoff/$(TOP)_1_4_transfer.toml --only lock,design,bench \
	  --out $(BUILD)/bench_$(TOP)_1_4_transfer || status=1; \
	exit $$status

# The new run on release 1.4's RTL, its synthesized and its ECO'd netlists,
# and with release 1.3's RTL planted back, which must fail it.
metal-transfer: $(METAL_TOP)/final.def $(METAL)/tb.stamp
	signoff run -j $(TOOL_THREADS) signoff/$(TOP)_1_4_transfer.toml --only lock,design,bench,gatesim,faults \
	  --out build/signoff/$(TOP)_1_4_transfer

# ----------------------------------------------------------------------------
# Own checks of release 1.4
# ----------------------------------------------------------------------------
# Release 1.3's checks on release 1.3's partition and the ECO'd top, with
# release 1.4's RTL, the plan's spare cells counted as logic, the directed
# bench on both releases and the changed masks. The trace comparison keeps
# release 1.2's patched RTL against release 1.1, since release 1.4's
# STATUS reads differ by design.
METAL_LAYOUT     := $(METAL)/layout
METAL_OWN_CHECKS := $(SPARE_OWN_CHECKS) status-commit-1-4 metal-masks

# The links are made under make -n too, so that a dry run finds the layouts.
metal-own-checks: $(SPARE_PARTITION_VIEWS)/$(PARTITION).lef $(METAL_TOP)/views/$(TOP).lef \
                  $(SPARE)/$(PARTITION)/scan_chains.txt $(METAL_TOP)/scan_chains.txt
	+mkdir -p $(METAL_LAYOUT)
	+ln -sfn $(CURDIR)/$(SPARE)/$(PARTITION) $(METAL_LAYOUT)/$(PARTITION)
	+ln -sfn $(CURDIR)/$(METAL_TOP) $(METAL_LAYOUT)/$(TOP)
	$(MAKE) --no-print-directory -f Makefile -f scripts/own.mk own-checks OWN=$(METAL)/own OWN_FLOW=$(METAL_LAYOUT) \
	  OWN_RTL='$(METAL_RTL)' OWN_CHECKS='$(METAL_OWN_CHECKS)' SPARE_USED_$(TOP)=$(METAL_PLAN) \
	  OWN_IDLE_LIMIT_PCT=10 OWN_PARTIAL_LIMIT_PCT=33 OWN_GATING_LIMIT_PCT=97 \
	  OWN_FLAT_SETUP_MARGIN=0.15 OWN_FLAT_HOLD_MARGIN=0.04

# Each new check of release 1.4 on its bad input.
METAL_OWN_NEGATIVES := negative-status-commit-1-4 negative-metal-masks negative-spare-groups-used

metal-own-negative: $(METAL_TOP)/views/$(TOP).lef
	+mkdir -p $(METAL_LAYOUT)
	+ln -sfn $(CURDIR)/$(SPARE)/$(PARTITION) $(METAL_LAYOUT)/$(PARTITION)
	+ln -sfn $(CURDIR)/$(METAL_TOP) $(METAL_LAYOUT)/$(TOP)
	$(MAKE) --no-print-directory -f Makefile -f scripts/own.mk own-negative OWN=$(METAL)/own OWN_FLOW=$(METAL_LAYOUT) \
	  OWN_RTL='$(METAL_RTL)' OWN_NEGATIVES='$(METAL_OWN_NEGATIVES)'

# The ECO'd top's spare groups without the plan, whose wired spares must
# then fail the rule that a spare's inputs are tied and its outputs open.
.PHONY: negative-spare-groups-used

negative-spare-groups-used:
	mkdir -p $(OWN_NEGATIVE)/spare
	$(call own_expect_fail,spare-groups-used,$(call spare_groups,$(TOP),$(SPARE_DISTANCE),$(OWN_NEGATIVE)/spare/$(TOP)_unused.tsv))
include metal/masks.mk
