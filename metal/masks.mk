# ============================================================================
# masks.mk
# Masks that the release 1.4 metal-only ECO changes
# ============================================================================

MASKS_ALLOWED_1_4 := Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3

MASKS_BEFORE  ?= $(SPARE)/$(TOP)/final.gds
MASKS_AFTER   ?= $(METAL)/$(TOP)/final.gds
MASKS_ALLOWED ?= $(MASKS_ALLOWED_1_4)
MASKS_LAYERS  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASKS_REPORT  := $(METAL)/masks

# The kit's 512x32 SRAM layout draws a box on 235/4 in two of its cells, and
# the kit's layer table does not name that pair. It is accepted by number
# and compared like any other layer, so a change on it still fails.
MASKS_UNLISTED := 235/4

.PHONY: metal-masks negative-metal-masks

# $(call masks_compare,BEFORE,AFTER,ALLOWED)
masks_compare = klayout -b -r metal/compare_masks.py -rd before=$(1) -rd after=$(2) -rd allowed='$(3)' \
  -rd layers=$(MASKS_LAYERS) -rd unlisted='$(MASKS_UNLISTED)'

# ----------------------------------------------------------------------------
# Release 1.3 against release 1.4
# ----------------------------------------------------------------------------
# Neither layout is made here. An absent one fails as unreadable.
metal-masks:
	mkdir -p $(MASKS_REPORT)
	status=0; \
	$(call masks_compare,$(MASKS_BEFORE),$(MASKS_AFTER),$(MASKS_ALLOWED)) > $(MASKS_REPORT)/compare.log 2>&1 || status=1; \
	cat $(MASKS_REPORT)/compare.log; \
	grep -q "^PASS metal-masks:" $(MASKS_REPORT)/compare.log || { status=1; \
	  grep -q "^FAIL metal-masks:" $(MASKS_REPORT)/compare.log \
	  || echo "FAIL metal-masks: no verdict in $(MASKS_REPORT)/compare.log"; }; \
	exit $$status

# ----------------------------------------------------------------------------
# Negative tests
# ----------------------------------------------------------------------------
# Release 1.2 against release 1.3, where the spare cells changed the base
# layers, an absent file, a copy cut off halfway, and release 1.3 with one
# inverter moved must each fail for their own reason. Release 1.3 against
# itself, and against a copy with only a Metal2 wire added and a Via2 moved,
# must pass first.
MASKS_NEGATIVE := $(OWN_NEGATIVE)/metal_masks
MASKS_RELEASE_1_2 := $(ECO_TOP)/final.gds
MASKS_RELEASE_1_3 := $(SPARE)/$(TOP)/final.gds

# $(call masks_good,NAME,VERDICT,AFTER)
define masks_good
	@$(call masks_compare,$(MASKS_RELEASE_1_3),$(3),$(MASKS_ALLOWED_1_4)) > $(MASKS_NEGATIVE)/$(1).log 2>&1 \
	  && grep -q "^PASS metal-masks: $(2)" $(MASKS_NEGATIVE)/$(1).log \
	  || { tail -3 $(MASKS_NEGATIVE)/$(1).log; echo "own-negative: $(1) misreads its good input"; exit 1; }
endef

# $(call masks_case,NAME,REASON,BEFORE,AFTER)
define masks_case
	$(call own_expect_fail,$(1),$(call masks_compare,$(3),$(4),$(MASKS_ALLOWED_1_4)))
	@grep -q "^FAIL metal-masks: $(2)" $(OWN_NEGATIVE)/$(1).log \
	  || { echo "own-negative: $(1) did not fail with: $(2)"; exit 1; }
endef

negative-metal-masks:
	mkdir -p $(MASKS_NEGATIVE)
	rm -f $(MASKS_NEGATIVE)/absent.gds
	head -c $$(( $$(stat -c %s $(MASKS_RELEASE_1_3)) / 2 )) $(MASKS_RELEASE_1_3) > $(MASKS_NEGATIVE)/truncated.gds
	klayout -b -r tests/own/metal_masks/edit_top.py -rd gds=$(MASKS_RELEASE_1_3) -rd edit=metal \
	  -rd out=$(MASKS_NEGATIVE)/metal_edit.gds
	klayout -b -r tests/own/metal_masks/edit_top.py -rd gds=$(MASKS_RELEASE_1_3) -rd edit=cell \
	  -rd out=$(MASKS_NEGATIVE)/cell_moved.gds
	$(call masks_good,metal-masks-same,[0-9]* layers compared. none differs,$(MASKS_RELEASE_1_3))
	$(call masks_good,metal-masks-metal-edit,[0-9]* layers compared. 3 differ. all within,$(MASKS_NEGATIVE)/metal_edit.gds)
	$(call masks_case,metal-masks-release-1-2,layers outside .* differ .*Activ drawing,$(MASKS_RELEASE_1_2),$(MASKS_RELEASE_1_3))
	$(call masks_case,metal-masks-cell-moved,layers outside .* differ .*Activ drawing,$(MASKS_RELEASE_1_3),$(MASKS_NEGATIVE)/cell_moved.gds)
	$(call masks_case,metal-masks-absent,cannot read before file,$(MASKS_NEGATIVE)/absent.gds,$(MASKS_RELEASE_1_3))
	$(call masks_case,metal-masks-truncated,cannot read after file,$(MASKS_RELEASE_1_3),$(MASKS_NEGATIVE)/truncated.gds)
	rm -f $(MASKS_NEGATIVE)/truncated.gds $(MASKS_NEGATIVE)/metal_edit.gds $(MASKS_NEGATIVE)/cell_moved.gds
