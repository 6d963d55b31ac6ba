# ============================================================================
# status_commit.mk
# Directed bench of STATUS around configuration commits
# ============================================================================

# The Makefile may include this file while it is also named with -f.
ifndef STATUS_COMMIT_RULES
STATUS_COMMIT_RULES := 1

STATUS_COMMIT             ?= $(OWN)/status_commit
STATUS_COMMIT_DEFINES     ?=
STATUS_COMMIT_1_4         ?= $(OWN)/status_commit_1_4
STATUS_COMMIT_1_4_RTL     ?= $(METAL_RTL)
STATUS_COMMIT_1_4_DEFINES := +define+STATUS_COMMIT_RELEASE=14

.PHONY: status-commit status-commit-1-4 negative-status-commit negative-status-commit-1-4

# One run of the bench: a file list, the simulation and one PASS or FAIL line.
# $(call status_commit_run,NAME,FOLDER,RTL,DEFINES)
define status_commit_run
	@mkdir -p $(2)
	@printf '%s\n' +define+FUNCTIONAL $(4) $(OWN_BENCH_SRAM_MODELS) scripts/clock_gate_cell.v tb/acq_reference_pkg.sv \
	  $(3) tests/status_commit/status_commit_tb.sv > $(2)/files.f
	@status=0; \
	$(call own_four_state,$(2)/files.f,status_commit_tb,$(2)/sim.log) || status=1; \
	grep -h "^status-commit" $(2)/sim.log || true; \
	summary=$$(grep -h "^status-commit: [0-9]* checks, [0-9]* mismatches" $(2)/sim.log | sed 's/^status-commit: //' \
	  || true); \
	if [ $$status -eq 0 ] && echo "$$summary" | grep -q ", 0 mismatches$$"; then \
	  echo "PASS $(1): $$summary"; \
	else \
	  grep -h "ERROR\|rror" $(2)/sim.log | head -10 || true; \
	  echo "FAIL $(1): $${summary:-no summary in $(2)/sim.log}"; \
	  exit 1; \
	fi
endef

# Release 1.3's outcomes on release 1.2's patched RTL, as the ECO'd top and
# the spare-cell top hold it.
status-commit: $(ECO)/rtl.stamp
	$(call status_commit_run,status-commit,$(STATUS_COMMIT),$(ECO_RTL),$(STATUS_COMMIT_DEFINES))

# Release 1.4's rule for STATUS.TRANSFER on release 1.4's RTL.
status-commit-1-4: $(METAL)/rtl.stamp
	$(call status_commit_run,status-commit-1-4,$(STATUS_COMMIT_1_4),$(STATUS_COMMIT_1_4_RTL),$(STATUS_COMMIT_1_4_DEFINES))

# the bench built to expect TRANSFER = 1 from the first data phase after a
# COMMIT, as a driver that polls for 0 assumes
negative-status-commit: $(ECO)/rtl.stamp
	$(call own_expect_fail,status-commit,$(MAKE) --no-print-directory -f Makefile -f tests/status_commit/status_commit.mk \
	  status-commit STATUS_COMMIT=$(OWN_NEGATIVE)/status_commit STATUS_COMMIT_DEFINES=+define+STATUS_COMMIT_EXPECT_AT_ONCE)

# release 1.4's expectations on release 1.3's RTL, whose TRANSFER misses a
# waiting commit
negative-status-commit-1-4: $(ECO)/rtl.stamp
	$(call own_expect_fail,status-commit-1-4,$(MAKE) --no-print-directory -f Makefile \
	  -f tests/status_commit/status_commit.mk status-commit-1-4 STATUS_COMMIT_1_4=$(OWN_NEGATIVE)/status_commit_1_4 \
	  'STATUS_COMMIT_1_4_RTL=$(ECO_RTL)')

endif
