# ==========================================================================
# checks.mk  Project checks beside sign-off
# ==========================================================================

CHECKS_BUILD    ?= build/checks
OPENROAD        ?= openroad
STA             ?= sta

SCAN_SIMD_DB    ?= build/oban_simd/scan.odb
SCAN_CU_DB      ?= build/oban_cu/placed.odb
VT_SIMD_DB      ?= build/oban_simd/eco.odb
VT_CU_DB        ?= build/oban_cu/final.odb
CLOCK_SIMD_DB   ?= build/oban_simd/cts.odb
CLOCK_CU_DB     ?= build/oban_cu/cts.odb
CLOCK_TREE      ?= propagated
SPACING_SIMD_GDS ?= build/oban_simd/eco.gds
SPACING_CU_GDS   ?= build/oban_cu/final.gds
SPACING_THREADS  ?= 8

.PHONY: check-xprop check-scan check-scan-simd check-scan-cu check-vt \
        check-clock check-clock-simd check-clock-cu flat-timing checks-cases \
        check-spacing check-spacing-simd check-spacing-cu check-spacing-cases

# Run a check, show its own lines and pass only on its PASS line.
# Arguments: command, log, result tag.
CHECKS_QUIET := '^(OpenROAD [0-9]|Features included|This program is|Components of|\[INFO|\[WARNING)'

define checks_run
	@mkdir -p $(dir $(2))
	@$(1) > $(2) 2>&1; status=$$?; \
	  grep -v -E $(CHECKS_QUIET) $(2); \
	  [ $$status -eq 0 ] && grep -q '^$(3) PASS' $(2)
endef

# Both corners run, each in its own session, before the verdict.
# Arguments: database, level.
define checks_clock
	@mkdir -p $(CHECKS_BUILD)/clock
	@status=0; \
	for corner in ss ff; do \
	  log=$(CHECKS_BUILD)/clock/$(2)_$$corner.log; \
	  CLOCK_DB=$(1) CLOCK_CORNER=$$corner CLOCK_TREE=$(CLOCK_TREE) \
	    $(OPENROAD) -no_init -exit scripts/check_clock.tcl > $$log 2>&1 || status=1; \
	  grep -v -E $(CHECKS_QUIET) $$log; \
	  grep -q '^CHECK_CLOCK PASS' $$log || status=1; \
	done; \
	exit $$status
endef

# --------------------------------------------------------------------------
# Four-state reset and issue
# --------------------------------------------------------------------------
check-xprop: rtl/files.f
	$(call checks_run,XPROP_BUILD=$(CHECKS_BUILD)/xprop bash scripts/xprop_reset.sh,$(CHECKS_BUILD)/xprop.log,CHECK_XPROP)
	$(call checks_run,XPROP_BUILD=$(CHECKS_BUILD)/xprop bash scripts/xprop_issue.sh,$(CHECKS_BUILD)/xprop_issue.log,CHECK_XPROP_ISSUE)

# --------------------------------------------------------------------------
# Scan shift
# --------------------------------------------------------------------------
# The top's run takes the partition's chain table from the partition's run.
check-scan: check-scan-simd check-scan-cu

check-scan-simd:
	$(call checks_run,SCAN_DB=$(SCAN_SIMD_DB) SCAN_BUILD=$(CHECKS_BUILD)/scan/oban_simd bash scripts/scan_shift.sh,$(CHECKS_BUILD)/scan_simd.log,CHECK_SCAN)

check-scan-cu: check-scan-simd
	$(call checks_run,SCAN_DB=$(SCAN_CU_DB) SCAN_BUILD=$(CHECKS_BUILD)/scan/oban_cu SCAN_BLOCKS=$(CHECKS_BUILD)/scan/oban_simd SCAN_TIME_LIMIT=2400 bash scripts/scan_shift.sh,$(CHECKS_BUILD)/scan_cu.log,CHECK_SCAN)

# --------------------------------------------------------------------------
# Threshold voltage share
# --------------------------------------------------------------------------
check-vt:
	$(call checks_run,VT_SIMD_DB=$(VT_SIMD_DB) VT_CU_DB=$(VT_CU_DB) $(OPENROAD) -no_init -exit scripts/check_vt.tcl,$(CHECKS_BUILD)/vt.log,CHECK_VT)

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
check-clock: check-clock-simd check-clock-cu

check-clock-simd:
	$(call checks_clock,$(CLOCK_SIMD_DB),oban_simd)

check-clock-cu:
	$(call checks_clock,$(CLOCK_CU_DB),oban_cu)

# --------------------------------------------------------------------------
# Flat timing
# --------------------------------------------------------------------------
# One sta session for each mode and corner, from sign-off's final netlists
# and parasitics.
FLAT_RUNS := func_ss func_ff shift_ss shift_ff

flat-timing:
	@status=0; \
	for run in $(FLAT_RUNS); do \
	  mkdir -p $(CHECKS_BUILD)/flat; \
	  FLAT_MODE=$${run%_*} FLAT_CORNER=$${run#*_} FLAT_OUT=$(CHECKS_BUILD)/flat/$$run \
	    $(STA) -no_init -threads 4 -exit scripts/flat_timing.tcl > $(CHECKS_BUILD)/flat/$$run.log 2>&1 || status=1; \
	  grep '^FLAT_TIMING' $(CHECKS_BUILD)/flat/$$run.log || { echo "FLAT_TIMING FAIL: $$run printed no result"; status=1; }; \
	  grep -q '^FLAT_TIMING PASS' $(CHECKS_BUILD)/flat/$$run.log || status=1; \
	done; \
	exit $$status

# --------------------------------------------------------------------------
# Metal spacing
# --------------------------------------------------------------------------
# Every edge of M1 to M9 over the whole GDS, line ends included, against the
# layer's smallest spacing (scripts/check_spacing.drc). The sign-off runs
# the same script as an own deck.
check-spacing: check-spacing-simd check-spacing-cu

check-spacing-simd:
	$(call checks_run,SPACING_GDS=$(SPACING_SIMD_GDS) SPACING_OUT=$(CHECKS_BUILD)/spacing/oban_simd SPACING_THREADS=$(SPACING_THREADS) bash scripts/check_spacing.sh,$(CHECKS_BUILD)/spacing_simd.log,CHECK_SPACING)

check-spacing-cu:
	$(call checks_run,SPACING_GDS=$(SPACING_CU_GDS) SPACING_OUT=$(CHECKS_BUILD)/spacing/oban_cu SPACING_THREADS=$(SPACING_THREADS) bash scripts/check_spacing.sh,$(CHECKS_BUILD)/spacing_cu.log,CHECK_SPACING)

# The spacing check on its bad and legal layouts
check-spacing-cases:
	CASES_ONLY=spacing bash tests/cases/checks_cases.sh

# --------------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------------
checks-cases:
	bash tests/cases/checks_cases.sh
