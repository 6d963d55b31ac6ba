# ============================================================================
# tools.mk
# Tool commands behind the make targets
# ============================================================================

SYNTH_EXE  := gatesyn
LAYOUT_EXE := /usr/local/bin/laypnr
EQUIV_EXE  := eqcheck
SIM_EXE    := poppy
VIEW_EXE   := openroad

# Every run of a tool takes at most this many threads. The two syntheses
# run side by side on half of them each; the layout runs one level at a time.
TOOL_THREADS  := 8
SYNTH_THREADS := 4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call synthesize,TOP,RESULTS,SDC,BLACKBOXES,KEPT_MODULES,MACRO_LIBS,MACRO_LEFS)
define synthesize
	rm -rf $(2)/stages $(2)/hints
	mkdir -p $(2)
	SYNTH_TOP='$(1)' SYNTH_RESULTS='$(2)' SYNTH_SDC='$(3)' SYNTH_SDC_DIR='$(SIGNOFF_SDC_DIR)' \
	SYNTH_BLACKBOXES='$(4)' SYNTH_KEEP='$(5)' SYNTH_MACRO_LIBS='$(6)' SYNTH_MACRO_LEFS='$(7)' \
	SYNTH_CELL_LIB='$(CELL_SLOW_LIB)' SYNTH_TECH_LEF='$(TECH_LEF)' SYNTH_CELL_LEF='$(CELL_LEF)' \
	SYNTH_RTL='$(RTL)' SYNTH_THREADS='$(SYNTH_THREADS)' \
	$(SYNTH_EXE) --run-record $(2)/synth_run.json tools/synth.tcl 2>&1 | tee $(2)/synth.log
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The flow's own synthesis is skipped: the netlist and constraints are put in
# place as its results, and make is told that they are up to date. The
# routed design gets laypnr's own repair on extracted parasitics.
# The router rests after three starts that leave many violations unless it
# has time left to spend; at the top it gave up with 1,903 violations over
# u_part1 after 516 s, where another placement closed after six starts.
ROUTER_ARGS := -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5 -droute_time_limit 2400

# $(call layout,LEVEL,TARGETS,LOG)
define layout
	mkdir -p $(BUILD)/$(1)/results/$(PLATFORM)/$(1)/base
	cp $(BUILD)/$(1)/synth.v $(BUILD)/$(1)/results/$(PLATFORM)/$(1)/base/1_2_yosys.v
	cp flow/constraints/$(1).func.sdc $(BUILD)/$(1)/results/$(PLATFORM)/$(1)/base/1_2_yosys.sdc
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	  WORK_HOME=$(CURDIR)/$(BUILD)/$(1) \
	  OPENROAD_EXE=$(LAYOUT_EXE) \
	  NUM_CORES=$(TOOL_THREADS) \
	  POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/hooks/repair_routed.tcl \
	  DETAILED_ROUTE_ARGS='$(ROUTER_ARGS)' \
	  -o $(CURDIR)/$(BUILD)/$(1)/results/$(PLATFORM)/$(1)/base/1_2_yosys.v \
	  -o $(CURDIR)/$(BUILD)/$(1)/results/$(PLATFORM)/$(1)/base/1_2_yosys.sdc \
	  $(2) 2>&1 | tee $(BUILD)/$(1)/$(3)
endef

# A script of OpenROAD commands run in the layout tool, with its arguments.
# $(call layout_script,SCRIPT,LOG,ARGUMENTS)
layout_script = $(LAYOUT_EXE) -exit -no_init -threads $(TOOL_THREADS) $(1) $(3) 2>&1 | tee $(2)

# Pictures come from OpenROAD's own viewer, which reads the DEF.
# $(call layout_picture,SCRIPT,LOG,ARGUMENTS)
layout_picture = QT_QPA_PLATFORM=offscreen $(VIEW_EXE) -exit -no_init $(1) $(3) 2>&1 | tee $(2)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The checker refuses paths through links and inputs in its working folder,
# so each job runs in the real build folder with its inputs one level below.
# The steps form one shell command, so that a recipe can run it in a subshell.
# The eighth argument names a variable that lists black-box scan inputs to
# feed from the ports in the netlist copy, as the RTL does (rewire_box_pin).
# $(call equivalence,LEVEL,TOP,NETLIST,BLACKBOXES,MACRO_LIBS,CLOCKS,CONTROL_RULE,BOX_FEEDS)
define equivalence
rm -rf $(BUILD)/$(1)/eqcheck && \
mkdir -p $(BUILD)/$(1)/eqcheck/inputs && \
$(SYNTH_EXE) ref --top $(2) --lib $(CELL_SLOW_LIB) $(foreach lib,$(5),--lib $(lib)) \
  $(foreach box,$(4),--blackbox $(box)) --remove-port scan_out \
  --findings $(BUILD)/$(1)/eqcheck/inputs/reference.findings \
  -o $(BUILD)/$(1)/eqcheck/inputs/reference.v $(RTL) && \
tclsh tools/remove_port.tcl $(3) $(2) scan_out $(BUILD)/$(1)/eqcheck/inputs/netlist.v && \
$(if $(8),tclsh tools/rewire_box_pin.tcl $(BUILD)/$(1)/eqcheck/inputs/netlist.v $(2) scan_in \
  $(BUILD)/$(1)/eqcheck/inputs/netlist.v $($(strip $(8))) && )\
cp -r $(BUILD)/$(1)/hints $(BUILD)/$(1)/eqcheck/inputs/hints && \
tclsh tools/eqcheck_job.tcl $(2) '$(CELL_SLOW_LIB) $(5)' '$(6)' $(7) $(TOOL_THREADS) \
  $(BUILD)/$(1)/eqcheck/inputs/reference.findings > $(BUILD)/$(1)/eqcheck/job.yaml && \
cd $$(realpath $(BUILD)/$(1)/eqcheck) && $(EQUIV_EXE) --config job.yaml 2>&1 | tee eqcheck.log
endef
