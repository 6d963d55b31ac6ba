# ============================================================================
# eco.mk
# Release 1.2 functional ECO of the top level
# ============================================================================

ECO       := build/eco
ECO_TOP   := $(ECO)/$(TOP)
ECO_PATCH := eco/rtl.patch

ECO_RTL := $(ECO)/rtl/acq_pkg.sv $(filter-out $(ECO)/rtl/acq_pkg.sv,$(patsubst rtl/%,$(ECO)/rtl/%,$(RTL)))

.PHONY: eco-rtl eco-synth

# ----------------------------------------------------------------------------
# Patched copies of the RTL and the bench
# ----------------------------------------------------------------------------
eco-rtl: $(ECO)/rtl.stamp

$(ECO)/rtl.stamp: $(RTL) $(ECO_PATCH)
	rm -rf $(ECO)/rtl
	mkdir -p $(ECO)
	cp -r rtl $(ECO)/rtl
	patch -p1 -s -d $(ECO) < $(ECO_PATCH)
	touch $@

# ----------------------------------------------------------------------------
# Synthesis of the patched top
# ----------------------------------------------------------------------------
# The released script and constraints, with the patched copy as the RTL.
eco-synth: $(ECO_TOP)/synth.v

$(ECO_TOP)/synth.v: RTL = $(ECO_RTL)
$(ECO_TOP)/synth.v: $(ECO)/rtl.stamp flow/constraints/$(TOP).func.sdc tools/synth.tcl
	$(call synthesize,$(TOP),$(ECO_TOP),flow/constraints/$(TOP).func.sdc,$(PARTITION),\
	  $(TOP_UNITS),$(call SRAM_SLOW_LIB,$(CONTEXT_SRAM)) $(call SRAM_SLOW_LIB,$(LANE_SRAM)),\
	  $(call SRAM_LEF,$(CONTEXT_SRAM)))

eco-bench-copy: $(ECO)/tb.stamp

$(ECO)/tb.stamp: $(wildcard tb/*.sv) eco/tb.patch
	rm -rf $(ECO)/tb
	mkdir -p $(ECO)
	cp -r tb $(ECO)/tb
	patch -p1 -s -d $(ECO) < eco/tb.patch
	touch $@

# ----------------------------------------------------------------------------
# Start: release 1.1's routed top
# ----------------------------------------------------------------------------
# The released flow rebuilds the routed top from this commit. Its database,
# DEF, netlist and GDS must equal release 1.1's byte for byte.
eco-start: $(BUILD)/$(TOP)/final.def
	cd $(BUILD)/$(TOP) && sha256sum -c $(CURDIR)/eco/release_1_1.sha256

# ----------------------------------------------------------------------------
# Functional ECO
# ----------------------------------------------------------------------------
# The patched cones are copied into the released database, the new cells
# placed and their nets routed, and then the released sizing ECO repairs
# timing, antennas and fill on the result. The results folder sits as deep
# as the flow's, whose technology file finds the LEFs from the DEF's folder.
ECO_RESULTS := $(ECO_TOP)/results/$(PLATFORM)/$(TOP)/base
ECO_MACRO_OUTPUTS := --macro $(CONTEXT_SRAM):A_DOUT --macro $(LANE_SRAM):A_DOUT \
  --macro $(PARTITION):scan_out,sts_ready,sts_quiet,sts_busy,sts_trained,ctx_req_valid,ctx_req_lane,ctx_req_op,ctx_req_addr,ctx_req_wdata

eco-route: $(ECO_TOP)/final.def

$(ECO_TOP)/edits.tsv: $(ECO_TOP)/synth.v $(BUILD)/$(TOP)/synth.v $(BUILD)/$(TOP)/final.def eco/cone_patch.py
	python3 eco/cone_patch.py --liberty $(CELL_LIB_typ) $(ECO_MACRO_OUTPUTS) \
	  --released $(BUILD)/$(TOP)/synth.v --patched $(ECO_TOP)/synth.v --routed $(BUILD)/$(TOP)/final.v \
	  --edits $@ --report $(ECO_TOP)/cones.txt

$(ECO_TOP)/final.def: $(ECO_TOP)/edits.tsv eco/function_eco.tcl flow/scripts/eco_timing.tcl flow/scripts/corner_spef.tcl \
                      flow/scripts/merge_gds.py
	$(MAKE) --no-print-directory eco-start
	rm -rf $(ECO_TOP)/function $(ECO_TOP)/timing $(ECO_TOP)/results $(ECO_TOP)/objects
	mkdir -p $(ECO_TOP)/function $(ECO_TOP)/timing $(ECO_RESULTS)
	ln -sfn $(CURDIR)/$(BUILD)/$(TOP)/objects $(ECO_TOP)/objects
	ln -sfn $(CURDIR)/$(BUILD)/$(PARTITION) $(ECO)/$(PARTITION)
	ECO_START=$(BUILD)/$(TOP)/final.odb ECO_EDITS=$(ECO_TOP)/edits.tsv ECO_OUT=$(ECO_TOP)/function \
	ECO_RESULT=$(ECO_RESULTS)/8_function ECO_SDC=flow/constraints/$(TOP).func.sdc \
	ECO_LIBS_SLOW='$(call TOP_LIBS,slow)' ECO_LIBS_FAST='$(call TOP_LIBS,fast)' \
	ECO_LAYERS=$(ECO_LAYERS) ECO_FILL_CELLS='$(ECO_FILL_CELLS)' ECO_ROUTE_ARGS='$(ROUTER_ARGS)' \
	  $(call layout_script,eco/function_eco.tcl,$(ECO_TOP)/function.log)
	ECO_LEVEL=$(TOP) ECO_ODB=$(ECO_RESULTS)/8_function.odb ECO_OUT=$(ECO_TOP)/timing \
	ECO_RESULT=$(ECO_RESULTS)/9_eco ECO_SDC=flow/constraints/$(TOP).func.sdc ECO_RULES=$(EXTRACTION) \
	ECO_CAP_SLOW=$(CAP_SCALE_slow) ECO_CAP_FAST=$(CAP_SCALE_fast) \
	ECO_LIBS_SLOW='$(call TOP_LIBS,slow)' ECO_LIBS_FAST='$(call TOP_LIBS,fast)' \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
	ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_ROUNDS=$(ECO_ROUNDS) ECO_LAYERS=$(ECO_LAYERS) \
	ECO_FILL_CELLS='$(ECO_FILL_CELLS)' ECO_PORT_BUFFER=$(ECO_PORT_BUFFER) ECO_ROUTE_ARGS='$(ROUTER_ARGS)' \
	  $(call layout_script,flow/scripts/eco_timing.tcl,$(ECO_TOP)/timing.log)
	for kind in def v odb; do cp $(ECO_RESULTS)/9_eco.$$kind $(ECO_TOP)/final.$$kind; done
	klayout -b -r flow/scripts/merge_gds.py -rd tech=$(ECO_TOP)/objects/$(PLATFORM)/$(TOP)/base/klayout.lyt -rd top=$(TOP) \
	  -rd def_file=$(ECO_RESULTS)/9_eco.def \
	  -rd gds_files='$(CELL_GDS) $(call SRAM_GDS,$(CONTEXT_SRAM)) $(BUILD)/$(PARTITION)/final.gds' \
	  -rd out=$(ECO_TOP)/final.gds 2>&1 | tee $(ECO_TOP)/merge.log

# ----------------------------------------------------------------------------
# Checks and views of the ECO'd top
# ----------------------------------------------------------------------------
# The ECO'd netlist against the patched RTL, as the released top's netlist
# is checked against its own.
ECO_LEVEL := ../eco/$(TOP)

.PHONY: eco-start eco-route eco-equivalence eco-views eco-chains eco-check-gds eco-handoff eco-picture

eco-equivalence: RTL = $(ECO_RTL)
eco-equivalence: $(ECO_TOP)/final.def
	$(call equivalence,$(ECO_LEVEL),$(TOP),$(ECO_TOP)/final.v,$(PARTITION),\
	  $(call SRAM_SLOW_LIB,$(CONTEXT_SRAM)) $(call SRAM_SLOW_LIB,$(LANE_SRAM)),clk hclk,off,\
	  PARTITION_SCAN_FEEDS)

# Parasitics, Liberty and the abstract, one corner a session, and each
# mode's constraints, as for the released top.
eco-views: $(ECO_TOP)/views/$(TOP).lef

$(ECO_TOP)/views/$(TOP).lef: $(ECO_TOP)/final.def flow/scripts/write_views.tcl flow/scripts/corner_spef.tcl \
                             flow/scripts/write_mode_sdc.tcl
	mkdir -p $(ECO_TOP)/views
	grep -v '^set_driving_cell' flow/constraints/$(TOP).func.sdc > $(ECO_TOP)/views/views.sdc
	$(foreach corner,$(CORNERS),\
	  VIEW_CORNER=$(corner) VIEW_ODB=$(ECO_TOP)/final.odb VIEW_OUT=$(ECO_TOP)/views \
	  VIEW_SPEF=$(ECO_TOP)/spef VIEW_SDC=$(ECO_TOP)/views/views.sdc VIEW_RULES=$(EXTRACTION) \
	  VIEW_CORRIDORS=0 VIEW_BLOAT=10 VIEW_CAP_SCALE=$(CAP_SCALE_$(corner)) \
	  VIEW_LIBS_$(shell echo $(corner) | tr a-z A-Z)='$(call TOP_LIBS,$(corner))' \
	  $(call layout_script,flow/scripts/write_views.tcl,$(ECO_TOP)/views/$(corner).log);)
	$(foreach mode,func shift,\
	  SDC_LIBS='$(call TOP_LIBS,slow)' SDC_ODB=$(ECO_TOP)/final.odb SDC_IN=flow/constraints/$(TOP).$(mode).sdc \
	  SDC_OUT=$(ECO_TOP)/views/$(TOP).$(mode).sdc \
	  $(call layout_script,flow/scripts/write_mode_sdc.tcl,$(ECO_TOP)/views/$(mode)_sdc.log);)

eco-chains: $(ECO_TOP)/scan_chains.txt

$(ECO_TOP)/scan_chains.txt: $(ECO_TOP)/final.def flow/scripts/write_scan_chains.tcl
	CHAIN_LEFS='$(TOP_LEFS)' CHAIN_DEF=$< CHAIN_LIST=$@ \
	  $(call layout_script,flow/scripts/write_scan_chains.tcl,$(ECO_TOP)/scan_chains.log)

# One top cell, the partition and SRAM layouts under their own names, and
# the views' ports against the patched RTL's.
eco-check-gds: RTL = $(ECO_RTL)
eco-check-gds: $(ECO_TOP)/views/$(TOP).lef
	klayout -b -r flow/scripts/check_gds.py -rd gds=$(ECO_TOP)/final.gds -rd top=$(TOP) \
	  -rd blocks='$(PARTITION) $(CONTEXT_SRAM) $(LANE_SRAM)' 2>&1 | tee $(ECO_TOP)/check_gds.log
	mkdir -p $(ECO_TOP)/check_views && rm -f $(ECO_TOP)/check_views/*.json
	yosys -q -l $(ECO_TOP)/check_views/rtl.log -p "read_liberty -lib $(VIEW_CHECK_LIBS); \
	  read_slang --top $(TOP) --dump-ast --ast-compilation-only $(ECO_RTL)" > $(ECO_TOP)/check_views/rtl.json
	yosys -q -l $(ECO_TOP)/check_views/netlist.log -p "read_verilog -lib $(ECO_TOP)/final.v; \
	  write_json $(ECO_TOP)/check_views/netlist.json"
	python3 flow/scripts/check_views.py --top $(TOP) --rtl $(ECO_TOP)/check_views/rtl.json \
	  --netlist $(ECO_TOP)/check_views/netlist.json --lef $(ECO_TOP)/views/$(TOP).lef \
	  --liberty $(foreach corner,$(CORNERS),$(ECO_TOP)/views/$(TOP)_$(corner).lib) 2>&1 | tee $(ECO_TOP)/check_views/check_views.log

# Release 1.2's hand-off: the ECO'd top beside release 1.1's partition.
ECO_HANDOFF := $(BUILD)/handoff_1_2

eco-handoff: $(ECO_TOP)/views/$(TOP).lef $(ECO)/tb.stamp eco-chains eco-check-gds handoff
	rm -rf $(ECO_HANDOFF)
	mkdir -p $(ECO_HANDOFF)
	cp -r $(HANDOFF)/$(PARTITION) $(ECO_HANDOFF)/
	mkdir -p $(ECO_HANDOFF)/$(TOP)
	cp $(ECO_TOP)/final.gds $(ECO_HANDOFF)/$(TOP)/$(TOP).gds
	cp $(ECO_TOP)/final.v $(ECO_HANDOFF)/$(TOP)/$(TOP).v
	cp $(ECO_TOP)/views/$(TOP).lef $(ECO_TOP)/scan_chains.txt $(ECO_HANDOFF)/$(TOP)/
	for corner in $(CORNERS); do \
	  cp $(ECO_TOP)/views/$(TOP)_$$corner.lib $(ECO_HANDOFF)/$(TOP)/; \
	  cp $(ECO_TOP)/spef/$$corner.spef $(ECO_HANDOFF)/$(TOP)/$(TOP)_$$corner.spef; \
	done
	cp $(ECO_TOP)/views/$(TOP).func.sdc $(ECO_TOP)/views/$(TOP).shift.sdc $(ECO_HANDOFF)/$(TOP)/

eco-picture: $(ECO_TOP)/final.png

$(ECO_TOP)/final.png: $(ECO_TOP)/final.def flow/scripts/save_picture.tcl
	PICTURE_LEFS='$(TOP_LEFS)' PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=2400 \
	$(call layout_picture,flow/scripts/save_picture.tcl,$(ECO_TOP)/picture.log)

# ----------------------------------------------------------------------------
# Bench, trace comparison and own checks of release 1.2
# ----------------------------------------------------------------------------
.PHONY: eco-bench eco-window eco-trace-compare eco-own-checks

# The ECO configuration's lock, design and bench checks, and the new run
# in its own configuration. Both run, and the target fails if either does.
eco-bench: $(ECO)/rtl.stamp $(ECO)/tb.stamp
	status=0; \
	signoff run -j $(TOOL_THREADS) signoff/$(TOP)_eco.toml --only lock,design,bench \
	  --out $(BUILD)/bench_$(TOP)_eco || status=1; \
	signoff run -j $(TOOL_THREADS) signoff/$(TOP)_eco_window.toml --only lock,design,bench \
	  --out $(BUILD)/bench_$(TOP)_eco_window || status=1; \
	exit $$status

# The new run on the patched RTL, on the patched synthesized and the ECO'd
# netlists, and with release 1.1's RTL planted back, which must fail it.
eco-window: $(ECO_TOP)/final.def $(ECO)/tb.stamp
	signoff run -j $(TOOL_THREADS) signoff/$(TOP)_eco_window.toml --only lock,design,bench,gatesim,faults \
	  --out build/signoff/$(TOP)_eco_window

# The patched RTL against release 1.1's on the locked bench's 12 runs: the
# same ports at every clk and hclk edge.
ECO_TRACE_REFERENCE := a7bcdf5

eco-trace-compare: TRACE_REFERENCE = $(ECO_TRACE_REFERENCE)
eco-trace-compare: OWN_TRACE = $(ECO)/own/trace
eco-trace-compare: $(ECO)/rtl.stamp
	$(call own_trace_compare,$(ECO),$(OWN_TRACE)/working)

# The project's own checks on the ECO'd top beside release 1.1's partition,
# with the patched RTL. The trace comparison takes release 1.1 as its
# reference.
ECO_LAYOUT := $(ECO)/layout

# The links are made under make -n too, so that a dry run finds the layouts.
eco-own-checks: $(ECO_TOP)/views/$(TOP).lef $(ECO_TOP)/scan_chains.txt
	+mkdir -p $(ECO_LAYOUT)
	+ln -sfn $(CURDIR)/$(BUILD)/$(PARTITION) $(ECO_LAYOUT)/$(PARTITION)
	+ln -sfn $(CURDIR)/$(ECO_TOP) $(ECO_LAYOUT)/$(TOP)
	$(MAKE) --no-print-directory -f Makefile -f scripts/own.mk own-checks OWN=$(ECO)/own OWN_FLOW=$(ECO_LAYOUT) \
	  OWN_RTL='$(ECO_RTL)' OWN_CHECKS='$(filter-out rtl-trace-compare,$(OWN_CHECKS)) eco-trace-compare'
