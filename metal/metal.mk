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
