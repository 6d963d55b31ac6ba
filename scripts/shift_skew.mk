# ============================================================================
# shift_skew.mk
# clk to hclk port skew in mode shift
# ============================================================================

# The file may be named on make's command line while the Makefile also
# includes it, so its second reading is skipped.
ifndef SHIFT_SKEW_RULES
SHIFT_SKEW_RULES := 1

# The shift constraints take clk and hclk exactly in phase at the ports,
# with a setup uncertainty of 3% of 40 ns. The block must tolerate that
# 1.2 ns again as skew between the ports, on top of the uncertainty.
OWN_SHIFT_SKEW_LIMIT_NS := 1.2

# Half the shift period. A lockup hop is launched half a period before its
# capturing edge, so the hops cannot tolerate that much both ways.
OWN_SHIFT_SKEW_NEGATIVE_NS := 20.0

OWN_SHIFT_SDC_TOP       := flow/constraints/hydrangea_acq.shift.sdc
OWN_SHIFT_SDC_PARTITION := flow/constraints/acq_partition.shift.sdc

OWN_SKEW := $(OWN)/skew/$(OWN_RUN)

.PHONY: shift-skew negative-shift-skew

# ----------------------------------------------------------------------------
# Skew between the clock ports
# ----------------------------------------------------------------------------
# The top's netlist with the partitions' linked, each level's parasitics,
# one session a corner.

# $(call own_shift_skew,CORNER,LOG)
own_shift_skew = SKEW_CORNER=$(1) SKEW_LIBS='$(call own_libs,$(1))' \
  SKEW_NETLISTS='$(OWN_NETLIST_PARTITION) $(OWN_NETLIST_TOP)' \
  SKEW_TOP_SPEF='$(call own_spef,hydrangea_acq,$(OWN_TOP_STAGE),$(1))' \
  SKEW_PARTITION_SPEF='$(call own_spef,acq_partition,$(OWN_PARTITION_STAGE),$(1))' \
  SKEW_TOP_SDC=$(OWN_SHIFT_SDC_TOP) SKEW_PARTITION_SDC=$(OWN_SHIFT_SDC_PARTITION) \
  SKEW_LIMIT_NS=$(OWN_SHIFT_SKEW_LIMIT_NS) \
  $(call own_layout_script,scripts/shift_skew.tcl,$(2))

# A session that ends without a verdict of its own fails here.
# $(call own_shift_skew_corner,CORNER)
own_shift_skew_corner = $(call own_shift_skew,$(1),$(OWN_SKEW)/$(1).log) || status=1; \
  grep -h "^shift-skew\|^PASS\|^FAIL\|^Error" $(OWN_SKEW)/$(1).log || true; \
  grep -q "^PASS shift-skew $(1):" $(OWN_SKEW)/$(1).log || { status=1; \
    grep -q "^FAIL shift-skew $(1):" $(OWN_SKEW)/$(1).log \
    || echo "FAIL shift-skew $(1): no verdict in $(OWN_SKEW)/$(1).log"; }

shift-skew:
	mkdir -p $(OWN_SKEW)
	status=0; \
	$(call own_shift_skew_corner,slow); \
	$(call own_shift_skew_corner,fast); \
	exit $$status

# ----------------------------------------------------------------------------
# Negative tests
# ----------------------------------------------------------------------------
# The same run against a limit above every measured figure must fail on the
# limit at both corners. The shift constraints with the two clocks declared
# asynchronous leave no path between them and must fail too.
OWN_SKEW_NEGATIVE := $(OWN_NEGATIVE)/shift_skew

# $(call own_skew_case,NAME,REASON,VARIABLES)
define own_skew_case
	$(call own_expect_fail,$(1),$(MAKE) --no-print-directory -f Makefile -f scripts/shift_skew.mk shift-skew \
	  OWN_SKEW=$(OWN_SKEW_NEGATIVE)/$(1) $(3))
	@for corner in slow fast; do \
	  grep -q "^FAIL shift-skew $$corner: $(2)" $(OWN_NEGATIVE)/$(1).log \
	    || { echo "own-negative: $(1) $$corner did not fail with: $(2)"; exit 1; }; \
	done
endef

negative-shift-skew:
	mkdir -p $(OWN_SKEW_NEGATIVE)
	printf 'source %s\nset_clock_groups -asynchronous -group clk -group hclk\n' $(OWN_SHIFT_SDC_TOP) \
	  > $(OWN_SKEW_NEGATIVE)/asynchronous.sdc
	$(call own_skew_case,shift-skew-limit,.* below the limit of,OWN_SHIFT_SKEW_LIMIT_NS=$(OWN_SHIFT_SKEW_NEGATIVE_NS))
	$(call own_skew_case,shift-skew-no-path,no clk to hclk path,OWN_SHIFT_SDC_TOP=$(OWN_SKEW_NEGATIVE)/asynchronous.sdc)

endif
