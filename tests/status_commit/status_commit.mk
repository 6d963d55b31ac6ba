# ============================================================================
# status_commit.mk
# Directed bench of STATUS around configuration commits
# ============================================================================

# The Makefile may include this file while it is also named with -f.
ifndef STATUS_COMMIT_RULES
STATUS_COMMIT_RULES := 1

STATUS_COMMIT         ?= $(OWN)/status_commit
STATUS_COMMIT_DEFINES ?=
STATUS_COMMIT_SOURCES := $(OWN_BENCH_SRAM_MODELS) scripts/clock_gate_cell.v tb/acq_reference_pkg.sv $(ECO_RTL) \
                         tests/status_commit/status_commit_tb.sv

.PHONY: status-commit negative-status-commit

# The bench runs on release 1.2's patched RTL, as the ECO'd top holds it.
status-commit: $(ECO)/rtl.stamp
	@mkdir -p $(STATUS_COMMIT)
	@printf '%s\n' +define+FUNCTIONAL $(STATUS_COMMIT_DEFINES) $(STATUS_COMMIT_SOURCES) > $(STATUS_COMMIT)/files.f
	@status=0; \
	$(call own_four_state,$(STATUS_COMMIT)/files.f,status_commit_tb,$(STATUS_COMMIT)/sim.log) || status=1; \
	grep -h "^status-commit" $(STATUS_COMMIT)/sim.log || true; \
	summary=$$(grep -h "^status-commit: [0-9]* checks, [0-9]* mismatches" $(STATUS_COMMIT)/sim.log | sed 's/^status-commit: //' \
	  || true); \
	if [ $$status -eq 0 ] && echo "$$summary" | grep -q ", 0 mismatches$$"; then \
	  echo "PASS status-commit: $$summary"; \
	else \
	  grep -h "ERROR\|rror" $(STATUS_COMMIT)/sim.log | head -10 || true; \
	  echo "FAIL status-commit: $${summary:-no summary in $(STATUS_COMMIT)/sim.log}"; \
	  exit 1; \
	fi

# the bench built to expect TRANSFER = 1 from the first data phase after a
# COMMIT, as a driver that polls for 0 assumes
negative-status-commit: $(ECO)/rtl.stamp
	$(call own_expect_fail,status-commit,$(MAKE) --no-print-directory -f Makefile -f tests/status_commit/status_commit.mk \
	  status-commit STATUS_COMMIT=$(OWN_NEGATIVE)/status_commit STATUS_COMMIT_DEFINES=+define+STATUS_COMMIT_EXPECT_AT_ONCE)

endif
