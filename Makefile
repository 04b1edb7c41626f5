# ==========================================================================
# Makefile : OBAN-CU build, test and sign-off
# ==========================================================================

SHELL    := /bin/bash
SIGNOFF  ?= signoff

.PHONY: all check bench cases function function-simd function-cu early early-simd early-cu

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

bench: rtl/files.f
	tb/run.sh

function: function-simd function-cu

function-simd: rtl/files.f
	$(SIGNOFF) run signoff/oban_simd.toml -j 4 --only lock,design,bench,mutants --out build/signoff/function/oban_simd

function-cu: rtl/files.f
	$(SIGNOFF) run signoff/oban_cu.toml -j 4 --only lock,design,bench,mutants --out build/signoff/function/oban_cu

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
check: rtl/files.f
	$(MAKE) -j 4 function-simd function-cu simd-global-place cu-floorplan
	$(MAKE) -j 2 early-simd early-cu
	$(MAKE) check-floorplan SIMD_CHECK_DB=build/oban_simd/scan.odb
	$(MAKE) check-rebank
	$(MAKE) check-xprop
