# ============================================================================
# timing_model.mk
# Hand-off timing views against flat timing
# ============================================================================

# The file may be named on make's command line while another makefile also
# includes it, so its second reading is skipped.
ifndef TIMING_MODEL_RULES
TIMING_MODEL_RULES := 1

include scripts/own.mk

.PHONY: timing-model negative-timing-model

OWN_MODEL         := $(OWN)/timing_model
OWN_MODEL_LEVELS  := acq_partition hydrangea_acq
OWN_MODEL_CORNERS := slow typ fast

# A port of each level whose checks are printed in full
OWN_MODEL_EXAMPLE_acq_partition := cmd_valid
OWN_MODEL_EXAMPLE_hydrangea_acq := smp_valid[0]

# The views are written from the routed levels, so the flat runs read those
# whatever stage the other checks take.
OWN_MODEL_NETLISTS_acq_partition := $(OWN_FLOW)/acq_partition/final.v
OWN_MODEL_NETLISTS_hydrangea_acq := $(OWN_FLOW)/acq_partition/final.v $(OWN_FLOW)/hydrangea_acq/final.v
OWN_MODEL_COPIES_acq_partition   :=
OWN_MODEL_COPIES_hydrangea_acq   := acq_partition

# $(call own_model_view,LEVEL,CORNER)
own_model_view = $(OWN_FLOW)/$(1)/views/$(1)_$(2).lib

# $(call own_model_flat,LEVEL,CORNER,OUT): the flat figures of one level
# and corner, written to OUT.tsv with its log beside it
own_model_flat = MODEL_LEVEL=$(1) MODEL_CORNER=$(2) MODEL_LIBS='$(call own_libs,$(2))' \
  MODEL_NETLISTS='$(OWN_MODEL_NETLISTS_$(1))' MODEL_SPEF=$(OWN_FLOW)/$(1)/spef/$(2).spef \
  MODEL_PARTITION=$(OWN_MODEL_COPIES_$(1)) \
  MODEL_PARTITION_SPEF=$(if $(OWN_MODEL_COPIES_$(1)),$(OWN_FLOW)/acq_partition/spef/$(2).spef) \
  MODEL_SDC=$(OWN_FLOW)/$(1)/views/views.sdc MODEL_EXAMPLE='$(OWN_MODEL_EXAMPLE_$(1))' MODEL_OUT=$(3).tsv \
  $(call own_layout_script,scripts/timing_model.tcl,$(3).log)

# $(call own_model_case,LEVEL,CORNER,VIEW,FLAT)
own_model_case = --case $(1) $(2) $(3) $(4).tsv

own_model_examples = $(foreach level,$(OWN_MODEL_LEVELS),--example $(level) '$(OWN_MODEL_EXAMPLE_$(level))')

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
timing-model:
	mkdir -p $(OWN_MODEL)
	rm -f $(OWN_MODEL)/*.tsv
	$(foreach level,$(OWN_MODEL_LEVELS),$(foreach corner,$(OWN_MODEL_CORNERS),\
	  $(call own_model_flat,$(level),$(corner),$(OWN_MODEL)/$(level)_$(corner)) \
	    || grep -h "stops:\|^Error" $(OWN_MODEL)/$(level)_$(corner).log || true;))
	python3 scripts/timing_model.py $(own_model_examples) \
	  $(foreach level,$(OWN_MODEL_LEVELS),$(foreach corner,$(OWN_MODEL_CORNERS),\
	    $(call own_model_case,$(level),$(corner),$(call own_model_view,$(level),$(corner)),$(OWN_MODEL)/$(level)_$(corner))))

# ----------------------------------------------------------------------------
# Negative test
# ----------------------------------------------------------------------------
# The partition's typical view is written again by the flow's own script
# from other constraints, and held against the flat run at the released
# view's boundary. A view written without the derates must fail, and so
# must the slow view given as the typical one. A view written with the
# set_driving_cell lines kept must fail too, unless it equals the released
# view byte for byte: the layout tool takes every port as ideal and indexes
# its tables by slew, so it has been seen to write the same view. The
# flow's extraction and corner settings come from the Makefile.
OWN_MODEL_NEGATIVE := $(OWN_NEGATIVE)/timing_model
OWN_MODEL_SDC      := $(OWN_FLOW)/acq_partition/views/views.sdc
OWN_MODEL_RELEASED := $(call own_model_view,acq_partition,typ)

# $(call own_model_write_view,SDC,FOLDER)
own_model_write_view = mkdir -p $(2)/spef && \
  VIEW_CORNER=typ VIEW_ODB=$(OWN_FLOW)/acq_partition/final.odb VIEW_OUT=$(2) VIEW_SPEF=$(2)/spef \
  VIEW_SDC=$(1) VIEW_RULES=$(EXTRACTION) VIEW_CAP_SCALE=$(CAP_SCALE_typ) VIEW_LIBS_TYP='$(call own_libs,typ)' \
  $(call own_layout_script,flow/scripts/write_views.tcl,$(2)/write_view.log) \
  || { tail -5 $(2)/write_view.log; exit 1; }

# $(call own_model_bad_view,NAME,VIEW)
define own_model_bad_view
	$(call own_expect_fail,$(1),python3 scripts/timing_model.py $(own_model_examples) \
	  $(call own_model_case,acq_partition,typ,$(2),$(OWN_MODEL_NEGATIVE)/acq_partition_typ))
	@grep -q "beyond the limit" $(OWN_NEGATIVE)/$(1).log \
	  || { echo "own-negative: $(1) did not fail on its differences"; exit 1; }
	@grep -h " beyond$$" $(OWN_NEGATIVE)/$(1).log | head -3
endef

negative-timing-model:
	test -n "$(EXTRACTION)" -a -n "$(CAP_SCALE_typ)"
	mkdir -p $(OWN_MODEL_NEGATIVE)
	rm -f $(OWN_MODEL_NEGATIVE)/acq_partition_typ.tsv
	$(call own_model_flat,acq_partition,typ,$(OWN_MODEL_NEGATIVE)/acq_partition_typ) \
	  || { grep -h "stops:\|^Error" $(OWN_MODEL_NEGATIVE)/acq_partition_typ.log; exit 1; }
	grep -v "^set_timing_derate" $(OWN_MODEL_SDC) > $(OWN_MODEL_NEGATIVE)/underated.sdc
	! cmp -s $(OWN_MODEL_SDC) $(OWN_MODEL_NEGATIVE)/underated.sdc
	$(call own_model_write_view,$(OWN_MODEL_NEGATIVE)/underated.sdc,$(OWN_MODEL_NEGATIVE)/underated)
	$(call own_model_bad_view,timing-model-underated,$(OWN_MODEL_NEGATIVE)/underated/acq_partition_typ.lib)
	$(call own_model_bad_view,timing-model-corner,$(call own_model_view,acq_partition,slow))
	cp flow/constraints/acq_partition.func.sdc $(OWN_MODEL_NEGATIVE)/driven.sdc
	grep -q "^set_driving_cell" $(OWN_MODEL_NEGATIVE)/driven.sdc
	$(call own_model_write_view,$(OWN_MODEL_NEGATIVE)/driven.sdc,$(OWN_MODEL_NEGATIVE)/driven)
	@if cmp -s $(OWN_MODEL_RELEASED) $(OWN_MODEL_NEGATIVE)/driven/acq_partition_typ.lib; then \
	  echo "own-negative: the view written with set_driving_cell equals $(OWN_MODEL_RELEASED), so it has no fault to find"; \
	else \
	  $(MAKE) --no-print-directory -f Makefile -f scripts/timing_model.mk negative-timing-model-driven; \
	fi

.PHONY: negative-timing-model-driven

negative-timing-model-driven:
	$(call own_model_bad_view,timing-model-driven,$(OWN_MODEL_NEGATIVE)/driven/acq_partition_typ.lib)

endif
