# ============================================================================
# status_reset.mk
# Directed bench of the status crossing across short resets
# ============================================================================

# The Makefile may include this file while it is also named with -f.
ifndef STATUS_RESET_RULES
STATUS_RESET_RULES := 1

STATUS_RESET     ?= $(OWN)/status_reset
STATUS_RESET_RTL ?= $(RELAYOUT_RTL)

.PHONY: status-reset negative-status-reset

# One run of the bench: a file list, the simulation and one PASS or FAIL line.
# $(call status_reset_run,NAME,FOLDER,RTL)
define status_reset_run
	@mkdir -p $(2)
	@printf '%s\n' +define+FUNCTIONAL $(OWN_BENCH_SRAM_MODELS) scripts/clock_gate_cell.v tb/acq_reference_pkg.sv \
	  $(3) tests/status_reset/status_reset_tb.sv > $(2)/files.f
	@status=0; \
	start=$$(date +%s); \
	$(call own_four_state,$(2)/files.f,status_reset_tb,$(2)/sim.log) || status=1; \
	grep -h "^status-reset: [a-z_]* of \|^status-reset: simulated" $(2)/sim.log || true; \
	summary=$$(grep -h "^status-reset: [0-9]* pulses, [0-9]* copies, .*, [0-9]* failures$$" $(2)/sim.log \
	  | sed 's/^status-reset: //' || true); \
	if [ $$status -eq 0 ] && echo "$$summary" | grep -q ", 0 failures$$"; then \
	  echo "PASS $(1): $$summary in $$(( $$(date +%s) - start )) s"; \
	else \
	  grep -h "ERROR\|rror" $(2)/sim.log | head -10 || true; \
	  echo "FAIL $(1): $${summary:-no summary in $(2)/sim.log}"; \
	  exit 1; \
	fi
endef

# release 1.5's RTL
status-reset: $(RELAYOUT)/rtl.stamp
	$(call status_reset_run,status-reset,$(STATUS_RESET),$(STATUS_RESET_RTL))

# Release 1.4's RTL raises the status request at once after hresetn and
# takes the acknowledge that the clk side still holds for the cut request.
negative-status-reset: $(RELAYOUT)/rtl.stamp
	$(call own_expect_fail,status-reset,$(MAKE) --no-print-directory -f Makefile -f tests/status_reset/status_reset.mk \
	  status-reset STATUS_RESET=$(OWN_NEGATIVE)/status_reset 'STATUS_RESET_RTL=$(METAL_RTL)')
	@grep -q "^FAIL status-reset: [0-9]* pulses, .*, [1-9][0-9]* failures$$" $(OWN_NEGATIVE)/status-reset.log \
	  || { echo "own-negative: status-reset failed without a failure count"; exit 1; }

endif
