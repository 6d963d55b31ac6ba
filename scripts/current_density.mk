# ============================================================================
# current_density.mk
# Supply grid current density against the kit's limits
# ============================================================================

# The file may be named on make's command line while another makefile also
# includes it, so its second reading is skipped.
ifndef OWN_EM_RULES
OWN_EM_RULES := 1

include scripts/own.mk

# Each level with the IR check's inputs, feeds and scaled load. The layout
# tool writes the current of every grid piece and via, and the check sets
# it against the technology LEF's average DC limit of its layer.
OWN_EM             := $(OWN)/current_density/$(OWN_RUN)
OWN_EM_TECH_LEF    := $(OWN_PLATFORM)/lef/sg13g2_tech.lef
OWN_EM_LIMIT_SCALE := 1

# $(call own_em_level,LEVEL,LEFS,DEF,LIBS,SDC,SPEF,OUT): one level's analysis
own_em_level = EM_LEVEL=$(strip $(1)) EM_LEFS='$(strip $(2))' EM_DEF=$(strip $(3)) EM_LIBS='$(strip $(4))' \
  EM_SDC=$(strip $(5)) EM_SPEF='$(strip $(6))' EM_PARTITION_DEF=$(OWN_DEF_PARTITION) \
  EM_SAIF=$(OWN_ACTIVITY)/workload.pins.saif EM_POWER=$(OWN_POWER)/workload.tsv EM_SRAM=$(OWN_POWER)/sram.tsv \
  EM_VOLTAGE=$(OWN_SUPPLY_V) EM_LEAST_ANNOTATED_PCT=$(OWN_LEAST_ANNOTATED_PCT) EM_SCALE=$(OWN_IR_SCALE) \
  EM_OUT=$(strip $(7)) $(call own_layout_script,scripts/current_density.tcl,$(strip $(7)).log) \
  || { grep -h "^FAIL" $(strip $(7)).log \
       || echo "FAIL current-density $(strip $(1)): the layout tool stopped without a verdict in $(strip $(7)).log"; \
       exit 1; }; \
  grep -h "^current-density" $(strip $(7)).log

# $(call own_em_judge,FOLDER,LIMIT_SCALE): the verdict on both levels
own_em_judge = python3 scripts/current_density.py --lef $(OWN_EM_TECH_LEF) --limit-scale $(2) \
  --level acq_partition $(1)/acq_partition --level hydrangea_acq $(1)/hydrangea_acq

# $(call own_em_run,FOLDER): both levels' analyses
define own_em_run
	mkdir -p $(1)
	$(call own_em_level,acq_partition,$(OWN_LEFS_PARTITION),$(OWN_DEF_PARTITION),$(call own_libs,typ),\
	  $(OWN_SDC_PARTITION),$(call own_spef,acq_partition,$(OWN_PARTITION_STAGE),typ),$(1)/acq_partition)
	$(call own_em_level,hydrangea_acq,$(OWN_LEFS_TOP),$(OWN_DEF_TOP),\
	  $(call own_libs,typ) $(OWN_FLOW)/acq_partition/views/acq_partition_typ.lib,$(OWN_SDC_TOP),\
	  $(call own_spef,hydrangea_acq,$(OWN_TOP_STAGE),typ),$(1)/hydrangea_acq)
endef

.PHONY: current-density negative-current-density

current-density: $(OWN_POWER)/workload.tsv $(OWN_POWER)/sram.tsv $(OWN_ACTIVITY)/workload.pins.saif
	$(call own_em_run,$(OWN_EM))
	$(call own_em_judge,$(OWN_EM),$(OWN_EM_LIMIT_SCALE))

# The same analyses against a tenth of every limit must fail on the ratios
# and on nothing else.
OWN_EM_NEGATIVE := $(OWN_NEGATIVE)/current_density

negative-current-density: $(OWN_POWER)/workload.tsv $(OWN_POWER)/sram.tsv $(OWN_ACTIVITY)/workload.pins.saif
	$(call own_em_run,$(OWN_EM_NEGATIVE))
	$(call own_expect_fail,current-density,$(call own_em_judge,$(OWN_EM_NEGATIVE),0.1))
	@grep -q "^current-density problem (limit)" $(OWN_NEGATIVE)/current-density.log \
	  && ! grep "^current-density problem (" $(OWN_NEGATIVE)/current-density.log | grep -qv "(limit)" \
	  || { echo "own-negative: current-density did not fail on its ratios alone"; exit 1; }

endif
