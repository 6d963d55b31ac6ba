# ============================================================================
# own.mk
# The project's own measurements, one target each
# ============================================================================

# The file may be named on make's command line while the Makefile also
# includes it, so its second reading is skipped.
ifndef OWN_RULES
OWN_RULES := 1

include tools/own_tools.mk

OWN := build/own

PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

# Routed results by default; a level may be taken from its placement while
# its routing is not done (OWN_TOP_STAGE=placed), and its figures then have
# no parasitics.
OWN_STAGE           ?= final
OWN_PARTITION_STAGE ?= $(OWN_STAGE)
OWN_TOP_STAGE       ?= $(OWN_STAGE)
OWN_RUN             := $(OWN_PARTITION_STAGE)-$(OWN_TOP_STAGE)

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
OWN_IDLE_LIMIT_PCT         := 15
OWN_PARTIAL_LIMIT_PCT      := 35
OWN_GATING_LIMIT_PCT       := 95
OWN_IR_TOP_LIMIT_PCT       := 1.25
OWN_IR_PARTITION_LIMIT_PCT := 0.35
OWN_IR_SUM_LIMIT_PCT       := 2
OWN_IR_SCALE               := 1.25
OWN_FLAT_SETUP_MARGIN      := 0
OWN_FLAT_HOLD_MARGIN       := 0
OWN_SUPPLY_V               := 1.20

# Every cell pin with a signal gets activity from the netlist simulation;
# 95% is the least that a measured figure may rest on.
OWN_LEAST_ANNOTATED_PCT := 95

# ----------------------------------------------------------------------------
# Kit files
# ----------------------------------------------------------------------------
OWN_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
OWN_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
OWN_CELL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell

OWN_CELL_CORNER_slow := slow_1p08V_125C
OWN_CELL_CORNER_typ  := typ_1p20V_25C
OWN_CELL_CORNER_fast := fast_1p32V_m40C
OWN_SRAM_CORNER_slow := slow_1p08V_125C
OWN_SRAM_CORNER_typ  := typ_1p20V_25C
OWN_SRAM_CORNER_fast := fast_1p32V_m55C

OWN_LANE_SRAM    := RM_IHPSG13_1P_512x32_c2_bm_bist
OWN_CONTEXT_SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
OWN_SRAM_COUNT   := 20

# $(call own_libs,CORNER): cell and SRAM Liberty at one corner
own_libs = $(OWN_PLATFORM)/lib/sg13g2_stdcell_$(OWN_CELL_CORNER_$(1)).lib \
           $(OWN_SRAM_DIR)/lib/$(OWN_LANE_SRAM)_$(OWN_SRAM_CORNER_$(1)).lib \
           $(OWN_SRAM_DIR)/lib/$(OWN_CONTEXT_SRAM)_$(OWN_SRAM_CORNER_$(1)).lib

OWN_SRAM_MODELS := $(OWN_SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(OWN_SRAM_DIR)/verilog/$(OWN_LANE_SRAM).v \
                   $(OWN_SRAM_DIR)/verilog/$(OWN_CONTEXT_SRAM).v
OWN_CELL_MODELS := $(OWN_CELL_DIR)/verilog/sg13g2_udp.v $(OWN_CELL_DIR)/verilog/sg13g2_stdcell.v

# The top bench checks the SRAMs' pins and record order through its own
# models on the kit's core, as in its sign-off runs.
OWN_BENCH_SRAM_MODELS := $(OWN_SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                         tb/acq_sram_models.sv

# A fixed copy of the layout results can stand in (OWN_FLOW=folder).
OWN_FLOW ?= build/flow

OWN_LEFS_PARTITION := $(OWN_PLATFORM)/lef/sg13g2_tech.lef $(OWN_PLATFORM)/lef/sg13g2_stdcell.lef \
                      $(OWN_SRAM_DIR)/lef/$(OWN_LANE_SRAM).lef
OWN_LEFS_TOP       := $(OWN_PLATFORM)/lef/sg13g2_tech.lef $(OWN_PLATFORM)/lef/sg13g2_stdcell.lef \
                      $(OWN_SRAM_DIR)/lef/$(OWN_CONTEXT_SRAM).lef \
                      $(OWN_FLOW)/acq_partition/views/acq_partition.lef

# ----------------------------------------------------------------------------
# Layout results
# ----------------------------------------------------------------------------

OWN_NETLIST_PARTITION := $(OWN_FLOW)/acq_partition/$(OWN_PARTITION_STAGE).v
OWN_NETLIST_TOP       := $(OWN_FLOW)/hydrangea_acq/$(OWN_TOP_STAGE).v
OWN_DEF_PARTITION     := $(OWN_FLOW)/acq_partition/$(OWN_PARTITION_STAGE).def
OWN_DEF_TOP           := $(OWN_FLOW)/hydrangea_acq/$(OWN_TOP_STAGE).def
OWN_CHAINS_PARTITION  := $(OWN_FLOW)/acq_partition/scan_chains.txt
OWN_CHAINS_TOP        := $(OWN_FLOW)/hydrangea_acq/scan_chains.txt

# $(call own_spef,LEVEL,STAGE,CORNER): empty for a placed level
own_spef = $(if $(filter final,$(2)),$(OWN_FLOW)/$(1)/spef/$(3).spef)

OWN_SDC_TOP       := flow/constraints/hydrangea_acq.func.sdc
OWN_SDC_PARTITION := flow/constraints/acq_partition.func.sdc

OWN_CHECKS := power-ratios gating-share ir-drop flat-timing reset-x scan-flush floorplan-figures layout-grid \
              layout-wells rtl-trace-compare

.PHONY: own-checks own-negative sram-power $(OWN_CHECKS) reset-x-rtl reset-x-netlist scan-flush-partition \
        scan-flush-top

# Every check runs and prints its time; the target fails at the end if any
# check did.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory -f Makefile -f scripts/own.mk $$check; then result=passed; \
	  else result=FAILED; failed="$$failed $$check"; fi; \
	  echo "own-checks: $$check $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; fi; \
	[ -z "$$failed" ]

# ----------------------------------------------------------------------------
# Activity: the bench on the netlists
# ----------------------------------------------------------------------------
# The netlists are copied, so that simulation and power read the same ones;
# each pair of stages has its own folder.
OWN_ACTIVITY := $(OWN)/activity/$(OWN_RUN)

$(OWN_ACTIVITY)/acq_partition.v: $(OWN_NETLIST_PARTITION)
	mkdir -p $(@D)
	cp $< $@

$(OWN_ACTIVITY)/hydrangea_acq.v: $(OWN_NETLIST_TOP)
	mkdir -p $(@D)
	cp $< $@

# Cell models from the typical Liberty; the clock gate is modelled apart.
$(OWN)/cells.v: $(OWN_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; opt_clean; write_verilog -noattr $@.part"
	mv $@.part $@

OWN_BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

# The bench's own options: two states, a random start, timing for its delays.
OWN_VERILATOR := verilator --cc --exe --build -j $(OWN_THREADS) --timing --timescale 1ns/1ps \
                 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
                 -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
                 --output-split 20000 --output-split-cfuncs 2000 -MAKEFLAGS "OPT_SLOW=-O0"

$(OWN_ACTIVITY)/obj/bench: $(OWN_ACTIVITY)/acq_partition.v $(OWN_ACTIVITY)/hydrangea_acq.v $(OWN)/cells.v \
                           scripts/clock_gate_cell.v scripts/activity.vlt scripts/activity_main.cpp \
                           $(OWN_BENCH_FILES) tb/acq_sram_models.sv
	rm -rf $(OWN_ACTIVITY)/obj
	$(OWN_VERILATOR) --trace-saif --trace-underscore --top-module hydrangea_acq_tb --prefix Vbench \
	  -o bench -Mdir $(OWN_ACTIVITY)/obj scripts/activity.vlt $(OWN_BENCH_SRAM_MODELS) \
	  $(CURDIR)/$(OWN)/cells.v $(CURDIR)/scripts/clock_gate_cell.v \
	  $(OWN_ACTIVITY)/acq_partition.v $(OWN_ACTIVITY)/hydrangea_acq.v $(OWN_BENCH_FILES) \
	  scripts/activity_main.cpp > $(OWN_ACTIVITY)/build.log 2>&1 \
	  || { tail -20 $(OWN_ACTIVITY)/build.log; echo "FAIL activity: the bench does not build on the netlists"; exit 1; }

# The three runs whose windows give the power figures
OWN_WORKLOADS := workload partial idle

.PRECIOUS: $(OWN_ACTIVITY)/%.nets.saif $(OWN_ACTIVITY)/%.pins.saif

$(OWN_ACTIVITY)/%.nets.saif: $(OWN_ACTIVITY)/obj/bench scripts/activity_run.py
	python3 scripts/activity_run.py --bench $< --test $* --saif $@.part --log $(OWN_ACTIVITY)/$*.log
	mv $@.part $@

$(OWN_ACTIVITY)/%.pins.saif: $(OWN_ACTIVITY)/%.nets.saif scripts/activity_saif.py scripts/gate_netlist.py
	python3 scripts/activity_saif.py --saif $< --log $(OWN_ACTIVITY)/$*.log \
	  --scope TOP/hydrangea_acq_tb/dut --top hydrangea_acq \
	  --netlist $(OWN_ACTIVITY)/acq_partition.v $(OWN_ACTIVITY)/hydrangea_acq.v \
	  --liberty $(call own_libs,typ) --out $@.part --enables $(OWN_ACTIVITY)/$*.enables.tsv
	mv $@.part $@

# ----------------------------------------------------------------------------
# Power ratios
# ----------------------------------------------------------------------------
# The top's netlist with the four partitions' linked, flat, at the typical
# corner, each level with its own parasitics. Each run also lists every
# instance's power.
OWN_POWER := $(OWN)/power/$(OWN_RUN)

$(OWN_POWER)/%.tsv: $(OWN_ACTIVITY)/%.pins.saif scripts/power.tcl scripts/parasitics.tcl \
                    $(call own_spef,hydrangea_acq,$(OWN_TOP_STAGE),typ) \
                    $(call own_spef,acq_partition,$(OWN_PARTITION_STAGE),typ)
	mkdir -p $(@D)
	POWER_LIBS='$(call own_libs,typ)' \
	POWER_NETLISTS='$(OWN_ACTIVITY)/acq_partition.v $(OWN_ACTIVITY)/hydrangea_acq.v' \
	POWER_SDC=$(OWN_SDC_TOP) \
	POWER_TOP_SPEF='$(call own_spef,hydrangea_acq,$(OWN_TOP_STAGE),typ)' \
	POWER_PARTITION_SPEF='$(call own_spef,acq_partition,$(OWN_PARTITION_STAGE),typ)' \
	POWER_SAIF=$< POWER_SCOPE=hydrangea_acq_tb/dut POWER_WORKLOAD=$* POWER_OUT=$@.part \
	POWER_INSTANCES=$(OWN_POWER)/$*.instances.tsv \
	  $(call own_layout_script,scripts/power.tcl,$(OWN_POWER)/$*.log) \
	  || { grep -h "FAIL\|Error" $(OWN_POWER)/$*.log; exit 1; }
	grep -h "^power " $(OWN_POWER)/$*.log
	mv $@.part $@

power-ratios: $(foreach workload,$(OWN_WORKLOADS),$(OWN_POWER)/$(workload).tsv)
	python3 scripts/power_ratios.py \
	  --full-power $(OWN_POWER)/workload.tsv --full-enables $(OWN_ACTIVITY)/workload.enables.tsv \
	  --partial-power $(OWN_POWER)/partial.tsv --partial-enables $(OWN_ACTIVITY)/partial.enables.tsv \
	  --idle-power $(OWN_POWER)/idle.tsv --idle-enables $(OWN_ACTIVITY)/idle.enables.tsv \
	  --idle-limit $(OWN_IDLE_LIMIT_PCT) --partial-limit $(OWN_PARTIAL_LIMIT_PCT) \
	  --sram-count $(OWN_SRAM_COUNT) --least-annotated $(OWN_LEAST_ANNOTATED_PCT)

# ----------------------------------------------------------------------------
# SRAM power
# ----------------------------------------------------------------------------
# The power analysis weighs each A_CLK state by the product of the A_MEN,
# A_WEN and A_REN duties, though the wrappers derive the last two from A_MEN,
# so its SRAM figure falls short by the duty of A_MEN. Here the writes and
# reads are counted from the same activity and priced at the models' A_CLK
# energies. The rule that no SRAM is enabled at idle is held by power-ratios.
# It gives a figure for the power report and the IR check and judges no
# limit, so it stands outside own-checks; it fails only when it cannot count.
OWN_SRAM_LIBS := $(OWN_SRAM_DIR)/lib/$(OWN_LANE_SRAM)_$(OWN_SRAM_CORNER_typ).lib \
                 $(OWN_SRAM_DIR)/lib/$(OWN_CONTEXT_SRAM)_$(OWN_SRAM_CORNER_typ).lib

# $(call own_sram_power,RUNS,NETLISTS,COUNT,OUT)
own_sram_power = python3 scripts/sram_power.py $(1) --netlist $(2) --top hydrangea_acq --scope hydrangea_acq_tb/dut \
                 --clock clk --liberty $(OWN_SRAM_LIBS) --sram-count $(3) --out $(4)

$(OWN_POWER)/sram.tsv: $(foreach workload,$(OWN_WORKLOADS),$(OWN_ACTIVITY)/$(workload).pins.saif) scripts/sram_power.py
	mkdir -p $(OWN_POWER)
	$(call own_sram_power,$(foreach workload,$(OWN_WORKLOADS),--run $(workload) $(OWN_ACTIVITY)/$(workload).pins.saif),\
	  $(OWN_ACTIVITY)/acq_partition.v $(OWN_ACTIVITY)/hydrangea_acq.v,$(OWN_SRAM_COUNT),$@.part) > $(OWN_POWER)/sram.log \
	  || { cat $(OWN_POWER)/sram.log; exit 1; }
	mv $@.part $@

sram-power: $(OWN_POWER)/sram.tsv
	cat $(OWN_POWER)/sram.log

# ----------------------------------------------------------------------------
# Clock-gating share
# ----------------------------------------------------------------------------
gating-share:
	python3 scripts/gating_share.py --liberty $(call own_libs,typ) \
	  --partition $(OWN_NETLIST_PARTITION) --top $(OWN_NETLIST_TOP) --limit $(OWN_GATING_LIMIT_PCT)

# ----------------------------------------------------------------------------
# Static IR drop
# ----------------------------------------------------------------------------
# Each level at full-load power, fed only where the level above feeds it:
# the partition at its stripe ends, the top at its TopMetal2 taps with each
# partition drawing its own full-load power at its pins. The SRAMs draw the
# power of their counted accesses in the workload run. Each level is also
# analysed at 1.25 times full load, and the top adds the partition's drop
# at that load.
OWN_IR := $(OWN)/ir/$(OWN_RUN)

# $(call own_ir_partition,POWER_TABLE,SRAM_TABLE,OUT)
own_ir_partition = IR_LEVEL=acq_partition IR_LEFS='$(OWN_LEFS_PARTITION)' IR_DEF=$(OWN_DEF_PARTITION) \
  IR_LIBS='$(call own_libs,typ)' IR_SDC=$(OWN_SDC_PARTITION) \
  IR_SPEF='$(call own_spef,acq_partition,$(OWN_PARTITION_STAGE),typ)' \
  IR_SAIF=$(OWN_ACTIVITY)/workload.pins.saif IR_POWER=$(1) IR_SRAM=$(2) IR_VOLTAGE=$(OWN_SUPPLY_V) \
  IR_LEAST_ANNOTATED_PCT=$(OWN_LEAST_ANNOTATED_PCT) IR_SCALE=$(OWN_IR_SCALE) \
  IR_LIMIT_PCT=$(OWN_IR_PARTITION_LIMIT_PCT) IR_OUT=$(3) \
  $(call own_layout_script,scripts/ir_drop.tcl,$(3).log)

# $(call own_ir_top,POWER_TABLE,SRAM_TABLE,PARTITION_DROP,OUT)
own_ir_top = IR_LEVEL=hydrangea_acq IR_LEFS='$(OWN_LEFS_TOP)' IR_DEF=$(OWN_DEF_TOP) \
  IR_LIBS='$(call own_libs,typ) $(OWN_FLOW)/acq_partition/views/acq_partition_typ.lib' IR_SDC=$(OWN_SDC_TOP) \
  IR_SPEF='$(call own_spef,hydrangea_acq,$(OWN_TOP_STAGE),typ)' \
  IR_SAIF=$(OWN_ACTIVITY)/workload.pins.saif IR_POWER=$(1) IR_SRAM=$(2) IR_VOLTAGE=$(OWN_SUPPLY_V) \
  IR_LEAST_ANNOTATED_PCT=$(OWN_LEAST_ANNOTATED_PCT) IR_SCALE=$(OWN_IR_SCALE) \
  IR_LIMIT_PCT=$(OWN_IR_TOP_LIMIT_PCT) IR_SUM_LIMIT_PCT=$(OWN_IR_SUM_LIMIT_PCT) \
  IR_PARTITION_DEF=$(OWN_DEF_PARTITION) IR_PARTITION_DROP=$(3) IR_OUT=$(4) \
  $(call own_layout_script,scripts/ir_drop.tcl,$(4).log)

ir-drop: $(OWN_POWER)/workload.tsv $(OWN_POWER)/sram.tsv $(OWN_ACTIVITY)/workload.pins.saif
	mkdir -p $(OWN_IR)
	status=0; \
	$(call own_ir_partition,$(OWN_POWER)/workload.tsv,$(OWN_POWER)/sram.tsv,$(OWN_IR)/acq_partition) || status=1; \
	grep -h "^ir-drop\|^PASS\|^FAIL\|^Error" $(OWN_IR)/acq_partition.log || true; \
	grep -q "^PASS\|^FAIL" $(OWN_IR)/acq_partition.log || echo "FAIL ir-drop acq_partition: no verdict in $(OWN_IR)/acq_partition.log"; \
	$(call own_ir_top,$(OWN_POWER)/workload.tsv,$(OWN_POWER)/sram.tsv,$(OWN_IR)/acq_partition/drop.tsv,$(OWN_IR)/hydrangea_acq) \
	  || status=1; \
	grep -h "^ir-drop\|^PASS\|^FAIL\|^Error" $(OWN_IR)/hydrangea_acq.log || true; \
	grep -q "^PASS\|^FAIL" $(OWN_IR)/hydrangea_acq.log || echo "FAIL ir-drop hydrangea_acq: no verdict in $(OWN_IR)/hydrangea_acq.log"; \
	exit $$status

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# The top's netlist with the partitions' linked, each level's parasitics,
# one session a corner.
OWN_TIMING := $(OWN)/timing/$(OWN_RUN)

# $(call own_flat_timing,CORNER,SDC,LOG)
own_flat_timing = FLAT_CORNER=$(1) FLAT_SLOW_LIBS='$(call own_libs,slow)' FLAT_FAST_LIBS='$(call own_libs,fast)' \
  FLAT_NETLISTS='$(OWN_NETLIST_PARTITION) $(OWN_NETLIST_TOP)' FLAT_SDC=$(2) \
  FLAT_TOP_SPEF='$(call own_spef,hydrangea_acq,$(OWN_TOP_STAGE),$(1))' \
  FLAT_PARTITION_SPEF='$(call own_spef,acq_partition,$(OWN_PARTITION_STAGE),$(1))' \
  FLAT_SETUP_MARGIN=$(OWN_FLAT_SETUP_MARGIN) FLAT_HOLD_MARGIN=$(OWN_FLAT_HOLD_MARGIN) \
  $(call own_layout_script,scripts/flat_timing.tcl,$(3))

flat-timing:
	mkdir -p $(OWN_TIMING)
	status=0; \
	$(call own_flat_timing,slow,$(OWN_SDC_TOP),$(OWN_TIMING)/slow.log) || status=1; \
	grep -h "^flat-timing\|^PASS\|^FAIL\|^Error" $(OWN_TIMING)/slow.log || true; \
	grep -q "^PASS\|^FAIL" $(OWN_TIMING)/slow.log || echo "FAIL flat-timing slow: no verdict in $(OWN_TIMING)/slow.log"; \
	$(call own_flat_timing,fast,$(OWN_SDC_TOP),$(OWN_TIMING)/fast.log) || status=1; \
	grep -h "^flat-timing\|^PASS\|^FAIL\|^Error" $(OWN_TIMING)/fast.log || true; \
	grep -q "^PASS\|^FAIL" $(OWN_TIMING)/fast.log || echo "FAIL flat-timing fast: no verdict in $(OWN_TIMING)/fast.log"; \
	exit $$status

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------
# Each run holds both resets, commits one-visit sweeps, unlocks five
# channels and stalls the result port, about 20,000 clk cycles in all. It
# fails on an unknown control output and unless a whole frame is taken with
# res_data known.
OWN_RESET := $(OWN)/reset_x
OWN_RTL   := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# $(call own_reset_x,NAME,SOURCES): one simulation of the reset bench
define own_reset_x
	mkdir -p $(OWN_RESET)
	printf '%s\n' +define+FUNCTIONAL $(OWN_SRAM_MODELS) $(OWN_CELL_MODELS) $(2) tb/acq_stimulus_pkg.sv \
	  tests/own/reset_x_tb.sv > $(OWN_RESET)/$(1).f
	$(call own_four_state,$(OWN_RESET)/$(1).f,reset_x_tb,$(OWN_RESET)/$(1).log) \
	  || { grep -h "^RESET-X\|rror" $(OWN_RESET)/$(1).log | head -20; echo "FAIL reset-x: $(1)"; exit 1; }
	grep -h "^RESET-X" $(OWN_RESET)/$(1).log
	@echo "PASS reset-x: $(1)"
endef

# Both runs are made, and the check fails if either does.
reset-x:
	status=0; \
	$(MAKE) --no-print-directory -f Makefile -f scripts/own.mk reset-x-rtl || status=1; \
	$(MAKE) --no-print-directory -f Makefile -f scripts/own.mk reset-x-netlist || status=1; \
	exit $$status

reset-x-rtl:
	$(call own_reset_x,rtl,$(OWN_RTL))

reset-x-netlist:
	test -f $(OWN_NETLIST_PARTITION) -a -f $(OWN_NETLIST_TOP) \
	  || { echo "FAIL reset-x: no netlist $(OWN_NETLIST_PARTITION) or $(OWN_NETLIST_TOP)"; exit 1; }
	$(call own_reset_x,netlist,$(OWN_NETLIST_PARTITION) $(OWN_NETLIST_TOP))

# ----------------------------------------------------------------------------
# Scan flush
# ----------------------------------------------------------------------------
OWN_SCAN := $(OWN)/scan

# $(call own_scan_flush,LEVEL,DEFINE,NETLISTS,CHAIN_LISTS,OUT)
define own_scan_flush
	rm -rf $(5) && mkdir -p $(5)
	python3 scripts/scan_chains.py --chains $(4) --netlist $(3) --liberty $(call own_libs,typ) \
	  --top $(1) --plusargs $(5)/chains.args
	$(OWN_VERILATOR) --top-module scan_flush_tb --prefix Vscan -o scan -Mdir $(5)/obj \
	  -D$(2) --main $(OWN_SRAM_MODELS) $(CURDIR)/$(OWN)/cells.v $(CURDIR)/scripts/clock_gate_cell.v $(3) \
	  scripts/scan_flush_tb.sv > $(5)/build.log 2>&1 \
	  || { tail -20 $(5)/build.log; echo "FAIL scan-flush: $(1) does not build"; exit 1; }
	$(5)/obj/scan +verilator+seed+1 +verilator+rand+reset+2 $$(cat $(5)/chains.args) > $(5)/run.log 2>&1 \
	  || { grep -h "^SCAN" $(5)/run.log; echo "FAIL scan-flush: $(1)"; exit 1; }
	grep -h "^SCAN" $(5)/run.log
	@echo "PASS scan-flush: $(1)"
endef

scan-flush:
	status=0; \
	$(MAKE) --no-print-directory -f Makefile -f scripts/own.mk scan-flush-partition || status=1; \
	$(MAKE) --no-print-directory -f Makefile -f scripts/own.mk scan-flush-top || status=1; \
	exit $$status

scan-flush-partition: $(OWN)/cells.v
	$(call own_scan_flush,acq_partition,PARTITION_LEVEL,$(OWN_NETLIST_PARTITION),$(OWN_CHAINS_PARTITION),\
	  $(OWN_SCAN)/acq_partition)

scan-flush-top: $(OWN)/cells.v
	$(call own_scan_flush,hydrangea_acq,TOP_LEVEL,$(OWN_NETLIST_PARTITION) $(OWN_NETLIST_TOP),\
	  $(OWN_CHAINS_PARTITION) $(OWN_CHAINS_TOP),$(OWN_SCAN)/hydrangea_acq)

# ----------------------------------------------------------------------------
# Floorplan figures
# ----------------------------------------------------------------------------
# The floorplan check holds utilization and channels; this one holds the
# outline and the partition's size to the specification's table.
OWN_OUTLINE_UM   := 5443.20 1360.80
OWN_PARTITION_UM := 1034.40 1360.80

floorplan-figures:
	mkdir -p $(OWN)/floorplan
	FIGURES_LEFS='$(OWN_LEFS_TOP)' FIGURES_DEF=$(OWN_DEF_TOP) FIGURES_OUTLINE='$(OWN_OUTLINE_UM)' \
	FIGURES_PARTITION='$(OWN_PARTITION_UM)' \
	  $(call own_layout_script,scripts/floorplan_figures.tcl,$(OWN)/floorplan/figures.log) \
	  || { grep -h "^floorplan-figures\|^FAIL\|^Error" $(OWN)/floorplan/figures.log; exit 1; }
	grep -h "^floorplan-figures\|^PASS" $(OWN)/floorplan/figures.log

# ----------------------------------------------------------------------------
# Drawing grid of the merged GDS
# ----------------------------------------------------------------------------
# Sign-off's deck takes the kit's SRAMs, and at the top the partition once
# it has passed, as black boxes. The lane SRAMs' own layout holds Metal1 pin
# shapes off the grid. This check holds every other shape and placement of
# the top's whole GDS to the 5 nm grid.
OWN_GRID_NM := 5

# $(call own_layout_grid,GDS,LOG)
own_layout_grid = klayout -b -r scripts/layout_grid.py -rd gds=$(1) -rd top=hydrangea_acq \
                  -rd grid_nm=$(OWN_GRID_NM) -rd skip=RM_IHPSG13_ > $(2) 2>&1

layout-grid:
	mkdir -p $(OWN)/layout_grid
	$(call own_layout_grid,$(OWN_FLOW)/hydrangea_acq/final.gds,$(OWN)/layout_grid/top.log) \
	  || { grep -h "^FAIL\|Error" $(OWN)/layout_grid/top.log; exit 1; }
	grep -h "^PASS" $(OWN)/layout_grid/top.log

# ----------------------------------------------------------------------------
# Wells of the flat top GDS
# ----------------------------------------------------------------------------
# Once the partition has passed its own run, sign-off's deck takes it as a
# black box at the top that keeps its NWell but not its taps, and reads the
# wells of the partition's edge cells as another net than those of the
# top's cells beside them. The kit's NWell and buried-layer rules run here on
# the whole merged GDS, where the wells join their supply.
OWN_DRC_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc

# $(call own_layout_wells,GDS,FOLDER)
own_layout_wells = klayout -b -r $(OWN_DRC_DECK) -rd input=$(CURDIR)/$(1) -rd topcell=hydrangea_acq \
                   -rd report=$(CURDIR)/$(2)/wells.lyrdb -rd tables='nwell nbulay' -rd run_mode=deep \
                   -rd threads=$(OWN_THREADS) -rd no_feol=true -rd no_beol=true > $(2)/wells.log 2>&1 \
                   && python3 scripts/drc_markers.py --report $(2)/wells.lyrdb --name layout-wells \
                   --what "the NWell and nBuLay rules of $(1)"

layout-wells:
	mkdir -p $(OWN)/wells
	rm -f $(OWN)/wells/wells.lyrdb
	$(call own_layout_wells,$(OWN_FLOW)/hydrangea_acq/final.gds,$(OWN)/wells)

# ----------------------------------------------------------------------------
# Negative tests
# ----------------------------------------------------------------------------
# Each check once on a bad input: it passes here only if the check fails
# with a verdict of its own.
OWN_NEGATIVE := $(OWN)/negative
OWN_NEGATIVES := negative-power-ratios negative-sram-power negative-gating-share negative-ir-drop \
                 negative-flat-timing negative-reset-x negative-reset-x-frame negative-scan-flush \
                 negative-floorplan-figures negative-layout-grid negative-layout-wells negative-views \
                 negative-rtl-trace-compare

.PHONY: $(OWN_NEGATIVES)

# $(call own_expect_fail,NAME,COMMAND)
define own_expect_fail
	@mkdir -p $(OWN_NEGATIVE)
	@if ( $(2) ) > $(OWN_NEGATIVE)/$(1).log 2>&1; then \
	  echo "own-negative: $(1) passed on its bad input"; exit 1; \
	elif grep -q "^FAIL\|^SCAN FAIL\|^RESET-X FAIL" $(OWN_NEGATIVE)/$(1).log; then \
	  echo "own-negative: $(1) failed as it should: $$(grep -m1 "^FAIL" $(OWN_NEGATIVE)/$(1).log)"; \
	else \
	  tail -5 $(OWN_NEGATIVE)/$(1).log; echo "own-negative: $(1) stopped without a verdict"; exit 1; \
	fi
endef

own-negative:
	@failed=""; \
	for check in $(OWN_NEGATIVES); do \
	  $(MAKE) --no-print-directory -f Makefile -f scripts/own.mk $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-negative: not seen failing:$$failed"; fi; \
	[ -z "$$failed" ]

# The good tables must pass. The same tables with the partial run's clocks
# left ideal must fail, and so must idle at 40% and partial at 50% of full
# load with an SRAM enabled at idle.
OWN_RATIO_CASES := tests/own/power_ratios

# $(call own_power_ratios,FOLDER)
own_power_ratios = python3 scripts/power_ratios.py \
  --full-power $(1)/workload.tsv --full-enables $(1)/workload.enables.tsv \
  --partial-power $(1)/partial.tsv --partial-enables $(1)/partial.enables.tsv \
  --idle-power $(1)/idle.tsv --idle-enables $(1)/idle.enables.tsv \
  --idle-limit $(OWN_IDLE_LIMIT_PCT) --partial-limit $(OWN_PARTIAL_LIMIT_PCT) --sram-count 2 \
  --least-annotated $(OWN_LEAST_ANNOTATED_PCT)

negative-power-ratios:
	@mkdir -p $(OWN_NEGATIVE)/ideal_clocks
	@$(call own_power_ratios,$(OWN_RATIO_CASES)/good) > $(OWN_NEGATIVE)/power-ratios-good.log 2>&1 \
	  || { tail -3 $(OWN_NEGATIVE)/power-ratios-good.log; echo "own-negative: power-ratios fails its good input"; exit 1; }
	@cp $(OWN_RATIO_CASES)/good/*.tsv $(OWN_NEGATIVE)/ideal_clocks/
	@sed -i 's/^clocks\tpropagated$$/clocks\tideal/' $(OWN_NEGATIVE)/ideal_clocks/partial.tsv
	@grep -q "^clocks[[:space:]]ideal$$" $(OWN_NEGATIVE)/ideal_clocks/partial.tsv
	$(call own_expect_fail,power-ratios-ideal-clocks,$(call own_power_ratios,$(OWN_NEGATIVE)/ideal_clocks))
	$(call own_expect_fail,power-ratios,$(call own_power_ratios,$(OWN_RATIO_CASES)))

# A line without parentheses, a lane buffer without A_REN, the context bank
# left out and no activity file; the good input must first give its 1.461 mW
# and its window of 1 us on both rows.
OWN_SRAM_CASES := tests/own/sram_power

# $(call own_sram_case,SAIF,OUT)
own_sram_case = $(call own_sram_power,--run workload $(1),$(OWN_SRAM_CASES)/netlist.v,2,$(2))

negative-sram-power:
	@mkdir -p $(OWN_NEGATIVE) && rm -f $(OWN_NEGATIVE)/absent.saif
	@$(call own_sram_case,$(OWN_SRAM_CASES)/good.saif,$(OWN_NEGATIVE)/sram_good.tsv) > $(OWN_NEGATIVE)/sram-power-good.log 2>&1; \
	grep -qx "PASS sram-power: access power of 2 SRAMs: workload 1.461 mW" $(OWN_NEGATIVE)/sram-power-good.log \
	  || { tail -3 $(OWN_NEGATIVE)/sram-power-good.log; echo "own-negative: sram-power misreads its good input"; exit 1; }
	@awk -F '\t' 'NR > 1 && $$9 == 1000000 { rows++ } END { exit rows != 2 }' $(OWN_NEGATIVE)/sram_good.tsv \
	  || { echo "own-negative: sram-power does not give the window of its good input"; exit 1; }
	$(call own_expect_fail,sram-power-garbled,$(call own_sram_case,$(OWN_SRAM_CASES)/garbled.saif,$(OWN_NEGATIVE)/sram.tsv))
	$(call own_expect_fail,sram-power-no-pin,$(call own_sram_case,$(OWN_SRAM_CASES)/no_read_enable.saif,$(OWN_NEGATIVE)/sram.tsv))
	$(call own_expect_fail,sram-power-no-sram,$(call own_sram_case,$(OWN_SRAM_CASES)/no_bank.saif,$(OWN_NEGATIVE)/sram.tsv))
	$(call own_expect_fail,sram-power-no-activity,$(call own_sram_case,$(OWN_NEGATIVE)/absent.saif,$(OWN_NEGATIVE)/sram.tsv))

# a flop on the bare clock at each level
negative-gating-share:
	$(call own_expect_fail,gating-share,python3 scripts/gating_share.py --liberty $(call own_libs,typ) \
	  --partition tests/own/gating/acq_partition.v --top tests/own/gating/hydrangea_acq.v \
	  --limit $(OWN_GATING_LIMIT_PCT))

# Each partition's cells drawing 2 W at its pins, a partition drop that
# takes the sum past its limit, no SRAM access count, and access counts made
# from the real one: a lane buffer's row left out, a context bank's row left
# out, a row cut short, the window column left out, the workload's rows left
# out, and the partial run's rows given as the workload's. Each case must
# fail for its own reason.
OWN_IR_CASES     := tests/own/ir_drop
OWN_IR_NEGATIVE  := $(OWN_NEGATIVE)/ir_drop
OWN_SRAM_TABLE   := $(OWN_POWER)/sram.tsv
OWN_POWER_TABLE  := $(OWN_POWER)/workload.tsv

# $(call own_ir_case,NAME,REASON,COMMAND)
define own_ir_case
	$(call own_expect_fail,$(1),$(3) || { grep -h "^FAIL" $(OWN_IR_NEGATIVE)/$(1).log; exit 1; })
	@grep -q "^FAIL ir-drop $(2)" $(OWN_NEGATIVE)/$(1).log \
	  || { echo "own-negative: $(1) did not fail with: $(2)"; exit 1; }
endef

# $(call own_ir_table,NAME,AWK_PROGRAM): a copy of the real access count
define own_ir_table
	awk -F '\t' -v OFS='\t' '$(2)' $(OWN_SRAM_TABLE) > $(OWN_IR_NEGATIVE)/$(1).tsv
	! cmp -s $(OWN_SRAM_TABLE) $(OWN_IR_NEGATIVE)/$(1).tsv
endef

negative-ir-drop: $(OWN_POWER_TABLE) $(OWN_SRAM_TABLE) $(OWN_ACTIVITY)/workload.pins.saif
	mkdir -p $(OWN_IR_NEGATIVE)
	rm -f $(OWN_IR_NEGATIVE)/absent.tsv
	$(call own_ir_table,no_lane_row,!($$1 == "workload" && $$2 == "u_part1/g_lane[1].u_lane.u_buffer.g_buffer[1].u_sram.u_macro"))
	$(call own_ir_table,no_bank_row,!($$1 == "workload" && $$2 == "u_context.g_bank[2].u_sram.u_macro"))
	$(call own_ir_table,cut_row,$$1 == "workload" && $$2 ~ /g_bank\[1\]/ { NF = 7 } 1)
	$(call own_ir_table,no_window,{ NF = 8 } 1)
	$(call own_ir_table,no_workload,$$1 != "workload")
	$(call own_ir_table,partial_as_workload,NR == 1 || $$1 == "partial" { if (NR > 1) $$1 = "workload"; print })
	$(call own_ir_case,ir-drop-heavy,hydrangea_acq: the drop passes the level's share of 1.25%,\
	  $(call own_ir_top,$(OWN_IR_CASES)/heavy_partitions.tsv,$(OWN_SRAM_TABLE),$(OWN_IR_CASES)/partition_drop.tsv,$(OWN_IR_NEGATIVE)/ir-drop-heavy))
	$(call own_ir_case,ir-drop-sum,hydrangea_acq: the sum with the partition passes 2.00%,\
	  $(call own_ir_top,$(OWN_POWER_TABLE),$(OWN_SRAM_TABLE),$(OWN_IR_CASES)/heavy_partition_drop.tsv,$(OWN_IR_NEGATIVE)/ir-drop-sum))
	$(call own_ir_case,ir-drop-no-count,acq_partition: cannot read the SRAM access count,\
	  $(call own_ir_partition,$(OWN_POWER_TABLE),$(OWN_IR_NEGATIVE)/absent.tsv,$(OWN_IR_NEGATIVE)/ir-drop-no-count))
	$(call own_ir_case,ir-drop-no-lane-row,acq_partition: SRAM u_part1/g_lane.1..u_lane.u_buffer.g_buffer.1..u_sram.u_macro has no row,\
	  $(call own_ir_partition,$(OWN_POWER_TABLE),$(OWN_IR_NEGATIVE)/no_lane_row.tsv,$(OWN_IR_NEGATIVE)/ir-drop-no-lane-row))
	$(call own_ir_case,ir-drop-no-bank-row,hydrangea_acq: SRAM u_context.g_bank.2..u_sram.u_macro has no row,\
	  $(call own_ir_top,$(OWN_POWER_TABLE),$(OWN_IR_NEGATIVE)/no_bank_row.tsv,$(OWN_IR_CASES)/partition_drop.tsv,$(OWN_IR_NEGATIVE)/ir-drop-no-bank-row))
	$(call own_ir_case,ir-drop-cut-row,acq_partition: cannot parse line,\
	  $(call own_ir_partition,$(OWN_POWER_TABLE),$(OWN_IR_NEGATIVE)/cut_row.tsv,$(OWN_IR_NEGATIVE)/ir-drop-cut-row))
	$(call own_ir_case,ir-drop-no-window,acq_partition: the SRAM access count .* has the columns,\
	  $(call own_ir_partition,$(OWN_POWER_TABLE),$(OWN_IR_NEGATIVE)/no_window.tsv,$(OWN_IR_NEGATIVE)/ir-drop-no-window))
	$(call own_ir_case,ir-drop-no-workload,hydrangea_acq: the SRAM access count .* holds the runs partial. idle. not workload,\
	  $(call own_ir_top,$(OWN_POWER_TABLE),$(OWN_IR_NEGATIVE)/no_workload.tsv,$(OWN_IR_CASES)/partition_drop.tsv,$(OWN_IR_NEGATIVE)/ir-drop-no-workload))
	$(call own_ir_case,ir-drop-other-window,hydrangea_acq: run workload of the SRAM access count .* spans,\
	  $(call own_ir_top,$(OWN_POWER_TABLE),$(OWN_IR_NEGATIVE)/partial_as_workload.tsv,$(OWN_IR_CASES)/partition_drop.tsv,$(OWN_IR_NEGATIVE)/ir-drop-other-window))

# clocks four times too fast
negative-flat-timing:
	$(call own_expect_fail,flat-timing,$(call own_flat_timing,slow,tests/own/flat_timing/short_period.sdc,\
	  $(OWN_NEGATIVE)/flat_timing_slow.log) || { grep -h "^FAIL" $(OWN_NEGATIVE)/flat_timing_slow.log; exit 1; })

# the RTL with the reset of res_valid's register taken out, from whichever
# copy of the RTL the check runs on
OWN_CONVERGE_RTL = $(filter %acq_converge.sv,$(OWN_RTL))

negative-reset-x:
	mkdir -p $(OWN_NEGATIVE)/rtl
	sed "0,/res_valid_q *<= 1'b0;/{/res_valid_q *<= 1'b0;/d}" $(OWN_CONVERGE_RTL) > $(OWN_NEGATIVE)/rtl/acq_converge.sv
	! cmp -s $(OWN_CONVERGE_RTL) $(OWN_NEGATIVE)/rtl/acq_converge.sv
	$(call own_expect_fail,reset-x,$(MAKE) --no-print-directory -f Makefile -f scripts/own.mk reset-x-rtl \
	  OWN_RESET=$(OWN_NEGATIVE)/reset_x OWN_RTL='$(patsubst %acq_converge.sv,$(OWN_NEGATIVE)/rtl/acq_converge.sv,$(OWN_RTL))')
	@grep -q "^RESET-X unknown at" $(OWN_NEGATIVE)/reset-x.log \
	  || { echo "own-negative: reset-x did not fail on an unknown output"; exit 1; }

# Release 1.4's RTL, whose capture shift copy never loads from an unknown
# start. It must fail on the frame or an output, not on a build error.
negative-reset-x-frame: metal-rtl
	$(call own_expect_fail,reset-x-frame,$(MAKE) --no-print-directory -f Makefile -f scripts/own.mk reset-x-rtl \
	  OWN_RESET=$(OWN_NEGATIVE)/reset_x_frame OWN_RTL='$(METAL_RTL)')
	@grep -q "^RESET-X no whole frame\|^RESET-X unknown at" $(OWN_NEGATIVE)/reset-x-frame.log \
	  || { echo "own-negative: reset-x-frame did not fail on the frame or an output"; exit 1; }

# the partition's chain 0 listed one flop short
negative-scan-flush: $(OWN)/cells.v
	mkdir -p $(OWN_NEGATIVE)
	python3 tests/own/shorten_chain.py $(OWN_CHAINS_PARTITION) $(OWN_NEGATIVE)/scan_chains_short.txt
	$(call own_expect_fail,scan-flush,$(MAKE) --no-print-directory -f Makefile -f scripts/own.mk \
	  scan-flush-partition OWN_CHAINS_PARTITION=$(OWN_NEGATIVE)/scan_chains_short.txt OWN_SCAN=$(OWN_NEGATIVE)/scan)

# the partition's layout given as the top's
negative-floorplan-figures:
	$(call own_expect_fail,floorplan-figures,$(MAKE) --no-print-directory -f Makefile -f scripts/own.mk \
	  floorplan-figures OWN_DEF_TOP=$(OWN_DEF_PARTITION) OWN_LEFS_TOP='$(OWN_LEFS_PARTITION)' OWN=$(OWN_NEGATIVE))

# a Metal1 pin shape 2 nm off the grid in the top cell
negative-layout-grid:
	mkdir -p $(OWN_NEGATIVE)
	klayout -b -r tests/own/layout_grid/off_grid.py -rd out=$(OWN_NEGATIVE)/off_grid.gds
	$(call own_expect_fail,layout-grid,$(call own_layout_grid,$(OWN_NEGATIVE)/off_grid.gds,\
	  $(OWN_NEGATIVE)/layout_grid.log) || { grep -h "^FAIL" $(OWN_NEGATIVE)/layout_grid.log; exit 1; })

# two unconnected NWells 1 um apart
negative-layout-wells:
	mkdir -p $(OWN_NEGATIVE)/wells
	rm -f $(OWN_NEGATIVE)/wells/wells.lyrdb
	klayout -b -r tests/own/layout_wells/close_wells.py -rd out=$(OWN_NEGATIVE)/close_wells.gds
	$(call own_expect_fail,layout-wells,$(call own_layout_wells,$(OWN_NEGATIVE)/close_wells.gds,$(OWN_NEGATIVE)/wells))

# ----------------------------------------------------------------------------
# Port trace against a reference commit
# ----------------------------------------------------------------------------
# The top bench is built on the reference commit's RTL and on the working
# RTL, both with the working tree's bench and a probe bound into
# hydrangea_acq. Every run must give the same ports at every rising clk and
# hclk edge on both. The working build also carries the bound checks of the
# top's unit clock gates, which the sign-off command's bench does not take,
# since it counts a bind as reaching inside the design. The reference's
# sources are unpacked into the build folder, and a build whose command and
# sources are unchanged is kept.
TRACE_REFERENCE ?= 6f8d176
TRACE_SEED      ?= 1
OWN_TRACE       := $(OWN)/trace

.PHONY: rtl-trace-compare negative-rtl-trace-compare

# $(call own_trace_compare,RTL_ROOT,WORKING_FOLDER)
own_trace_compare = python3 scripts/trace_compare.py --reference $(TRACE_REFERENCE) --seed $(TRACE_SEED) \
  --verilator '$(OWN_VERILATOR) --main --assert' --models $(OWN_BENCH_SRAM_MODELS) scripts/clock_gate_cell.v \
  --probe scripts/trace_probe.sv --checks tb/acq_gating_checks.sv --out $(OWN_TRACE) --rtl-root $(1) --working-out $(2)

rtl-trace-compare:
	$(call own_trace_compare,.,$(OWN_TRACE)/working)

# A copy of the RTL with bit 0 of res_data inverted while res_valid is low,
# where the bench does not look at it.
OWN_TRACE_BAD := $(OWN_NEGATIVE)/trace_rtl

negative-rtl-trace-compare:
	rm -rf $(OWN_TRACE_BAD) && mkdir -p $(OWN_TRACE_BAD)
	cp -r rtl $(OWN_TRACE_BAD)/
	sed -i "s/^\( *assign res_data *= res_data_q\);/\1 ^ {63'd0, !res_valid_q};/" $(OWN_TRACE_BAD)/rtl/acq_converge.sv
	! cmp -s rtl/acq_converge.sv $(OWN_TRACE_BAD)/rtl/acq_converge.sv
	$(call own_expect_fail,rtl-trace-compare,$(call own_trace_compare,$(OWN_TRACE_BAD),$(OWN_NEGATIVE)/trace))

# ----------------------------------------------------------------------------
# Top power by unit
# ----------------------------------------------------------------------------
# The top's own cells in the three runs, by unit and by clock branch. It
# judges no limit and fails only when it cannot account for every cell.
# Another build's tables can be read in place with OWN_UNITS_TABLES and
# OWN_UNITS_NETLIST, and make then leaves them as they are.
OWN_UNITS_TABLES  ?= $(OWN_POWER)
OWN_UNITS_NETLIST ?= $(OWN_NETLIST_TOP)
OWN_UNITS_OUT     ?= $(OWN_POWER)

# $(call own_units_runs,FOLDER,WORKLOADS)
own_units_runs = $(foreach workload,$(2),--run $(workload) $(1)/$(workload).tsv $(1)/$(workload).instances.tsv)

# $(call own_power_units,NETLIST,RUNS,OUT)
own_power_units = python3 scripts/power_units.py --netlist $(1) --liberty $(call own_libs,typ) $(2) \
                  --table $(3)/units.tsv --summary $(3)/units.txt

power-units: $(if $(filter $(OWN_POWER),$(OWN_UNITS_TABLES)),$(foreach workload,$(OWN_WORKLOADS),$(OWN_POWER)/$(workload).tsv))
	mkdir -p $(OWN_UNITS_OUT)
	rm -f $(OWN_UNITS_OUT)/units.tsv $(OWN_UNITS_OUT)/units.txt
	$(call own_power_units,$(OWN_UNITS_NETLIST),$(call own_units_runs,$(OWN_UNITS_TABLES),$(OWN_WORKLOADS)),$(OWN_UNITS_OUT))

# the capture unit gate's row left out of the idle run's table
OWN_UNITS_NEGATIVE := $(OWN_NEGATIVE)/power_units

negative-power-units: $(foreach workload,$(OWN_WORKLOADS),$(OWN_POWER)/$(workload).tsv)
	mkdir -p $(OWN_UNITS_NEGATIVE)
	awk -F '\t' '$$1 != "u_capture.u_clock_gate.u_gate"' $(OWN_POWER)/idle.instances.tsv \
	  > $(OWN_UNITS_NEGATIVE)/idle.instances.tsv
	test $$(wc -l < $(OWN_UNITS_NEGATIVE)/idle.instances.tsv) -eq $$(( $$(wc -l < $(OWN_POWER)/idle.instances.tsv) - 1 ))
	$(call own_expect_fail,power-units,$(call own_power_units,$(OWN_NETLIST_TOP),\
	  $(call own_units_runs,$(OWN_POWER),workload partial) \
	  --run idle $(OWN_POWER)/idle.tsv $(OWN_UNITS_NEGATIVE)/idle.instances.tsv,$(OWN_UNITS_NEGATIVE)))
	@grep -q "^FAIL power-units: run idle: instance u_capture.u_clock_gate.u_gate of the netlist has no row" \
	  $(OWN_NEGATIVE)/power-units.log \
	  || { echo "own-negative: power-units did not fail on the missing row"; exit 1; }

OWN_NEGATIVES += negative-power-units

.PHONY: power-units negative-power-units

endif
