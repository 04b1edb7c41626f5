# ==========================================================================
# Makefile : OBAN-CU build, test and sign-off
# ==========================================================================

SHELL    := /bin/bash
SIGNOFF  ?= signoff

.PHONY: all check bench cases function function-simd function-cu early early-simd early-cu
.PHONY: views views-simd views-cu signoff signoff-simd signoff-cu signoff-checks

all: check

include flow/oban_simd.mk
include flow/oban_cu.mk
include flow/checks.mk

# --------------------------------------------------------------------------
# RTL file list
# --------------------------------------------------------------------------
# The flow and the testbench read rtl/files.f, which lists the partition
# first and then the top, both from the repository root.
rtl/files.f: rtl/oban_simd.f rtl/oban_cu.f
	{ sed 's#^#rtl/#' rtl/oban_simd.f; sed 's#^#rtl/#' rtl/oban_cu.f; } | awk '!seen[$$0]++' > $@

# --------------------------------------------------------------------------
# Verification
# --------------------------------------------------------------------------
cases:
	python3 model/gen_cases.py
	python3 model/directed.py

TB_BUILD ?= build/bench

bench: rtl/files.f
	TB_BUILD=$(TB_BUILD) tb/run.sh

function: function-simd function-cu

function-simd: rtl/files.f
	$(SIGNOFF) run signoff/oban_simd.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff/function/oban_simd

function-cu: rtl/files.f
	$(SIGNOFF) run signoff/oban_cu.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff/function/oban_cu

early: early-simd early-cu

early-simd: simd-global-place
	$(SIGNOFF) run signoff/oban_simd.toml -j 4 --early build/oban_simd/scan.odb --out build/signoff/early/oban_simd

early-cu: cu-synth
	$(SIGNOFF) run signoff/oban_cu.toml -j 4 --early build/oban_cu/synth.v --out build/signoff/early/oban_cu

# --------------------------------------------------------------------------
# CI test command
# --------------------------------------------------------------------------
# The sign-off runs and the two flows go side by side. The partition is
# checked on its database after global placement and scan stitching, the top
# on its floorplan.
# The bench runs last because the sign-off's bench lists hold the top
# testbench's runs only, not the partition testbench's.
check: rtl/files.f
	$(MAKE) -j 4 function-simd function-cu simd-global-place cu-floorplan
	$(MAKE) -j 2 early-simd early-cu
	$(MAKE) check-floorplan SIMD_CHECK_DB=build/oban_simd/scan.odb
	$(MAKE) check-rebank
	$(MAKE) check-xprop
	$(MAKE) check-spacing-cases
	$(MAKE) bench

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------
# GDS, LEF, Liberty of each corner, netlist, SPEF and SDC of each level,
# copied together into one folder a level.
VIEWS_DIR ?= build/views

views: views-simd views-cu

views-simd: simd-views simd-gds
	mkdir -p $(VIEWS_DIR)/oban_simd
	cp build/oban_simd/eco.gds build/oban_simd/eco.v build/oban_simd/eco.spef \
	  build/oban_simd/views/oban_simd.lef build/oban_simd/views/oban_simd_ss.lib \
	  build/oban_simd/views/oban_simd_tt.lib build/oban_simd/views/oban_simd_ff.lib \
	  constraints/oban_simd/func.sdc constraints/oban_simd/shift.sdc $(VIEWS_DIR)/oban_simd/

views-cu: cu-views cu-gds
	mkdir -p $(VIEWS_DIR)/oban_cu
	cp $(CU_BUILD)/final.gds $(CU_BUILD)/final.v $(CU_BUILD)/final.spef \
	  $(CU_VIEWS)/oban_cu.lef $(CU_VIEW_LIBS) \
	  constraints/oban_cu/func.sdc constraints/oban_cu/shift.sdc $(VIEWS_DIR)/oban_cu/

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------
# Both levels from their final databases, then the project's own checks.
# A level or check that cannot be built fails the target.
signoff: signoff-simd signoff-cu signoff-checks

signoff-simd: simd-signoff

signoff-cu: views-simd build/oban_cu/final.odb build/oban_cu/final.gds
	$(SIGNOFF) run signoff/oban_cu.toml -j 8 --out build/signoff/oban_cu_full

signoff-checks: signoff-simd signoff-cu
	$(MAKE) check-scan SCAN_SIMD_DB=build/oban_simd/eco.odb SCAN_CU_DB=build/oban_cu/final.odb
	$(MAKE) check-vt check-clock flat-timing check-rebank check-xprop check-spacing
	$(MAKE) check-floorplan SIMD_CHECK_DB=build/oban_simd/eco.odb CU_CHECK_DB=build/oban_cu/final.odb
