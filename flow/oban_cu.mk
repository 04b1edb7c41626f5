# ==========================================================================
# oban_cu.mk  Make targets of the oban_cu top level
# ==========================================================================

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------
CU_BUILD        ?= build/oban_cu
CU_RTL_LIST     ?= rtl/files.f

# The partition's own abstract once its flow has written it, else an early
# one from the partition's floorplan.
SIMD_VIEW_LEF   := build/oban_simd/views/oban_simd.lef
SIMD_EARLY_LEF  := $(CU_BUILD)/simd_early/oban_simd.lef
SIMD_LEF        ?= $(if $(wildcard $(SIMD_VIEW_LEF)),$(SIMD_VIEW_LEF),$(SIMD_EARLY_LEF))

# The partition's timing views likewise, else budget views from its abstract.
SIMD_VIEW_LIBS  := $(foreach corner,ss ff,build/oban_simd/views/oban_simd_$(corner).lib)
SIMD_EARLY_LIBS := $(foreach corner,ss ff,$(CU_BUILD)/simd_early/oban_simd_$(corner).lib)
SIMD_LIBS       ?= $(if $(wildcard $(SIMD_VIEW_LIBS)),$(SIMD_VIEW_LIBS),$(SIMD_EARLY_LIBS))
MACRO_LIST_DIR  ?= build/platform
CU_CHECK_DB     ?= $(CU_BUILD)/pdn.odb
SIMD_CHECK_DB   ?= build/oban_simd/place.odb
YOSYS           ?= yosys
OPENROAD        ?= openroad
PYTHON_EXE      ?= python3

CU_OVERRIDES    ?=

# Extra passes of the global router against overflow (grt.tcl)
CU_GRT_PASSES   ?= 5

export CU_BUILD CU_RTL_LIST SIMD_LEF MACRO_LIST_DIR CU_OVERRIDES CU_GRT_PASSES CHANNEL_DB CHANNEL_REPORT

# The flow reads the partition's timing views that make tracks.
export SIMD_LIB_SS = $(word 1,$(SIMD_LIBS))
export SIMD_LIB_FF = $(word 2,$(SIMD_LIBS))

# The top's TT view reads the partition's own TT view, else a budget view.
SIMD_VIEW_LIB_TT  := build/oban_simd/views/oban_simd_tt.lib
SIMD_LIB_TT       ?= $(if $(wildcard $(SIMD_VIEW_LIB_TT)),$(SIMD_VIEW_LIB_TT),$(CU_BUILD)/simd_early/oban_simd_tt.lib)
export SIMD_LIB_TT

CU_FLOW      := flow/oban_cu/setup.tcl $(wildcard flow/lib/*.tcl) $(CU_OVERRIDES)
CU_RTL_FILES := $(CU_RTL_LIST) $(shell find $(dir $(CU_RTL_LIST)) rtl macros -type f \
                  \( -name '*.sv' -o -name '*.svh' -o -name '*.v' \) 2>/dev/null | sort -u)
CU_SDC       := constraints/oban_cu/func.sdc constraints/oban_cu/shift.sdc
CU_MACROS    := $(MACRO_LIST_DIR)/macros.txt

# --------------------------------------------------------------------------
# Content hashes
# --------------------------------------------------------------------------
# A stage reruns when the hash of its inputs changes, not their dates. The
# hash file is rewritten only when it differs, so make sees a new date only
# then. Arguments: input files, then settings that are not files. A missing
# input drops out of the hash; the stage that reads it fails.
define cu_hash
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)) 2>/dev/null; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# Run a stage and keep its log; outputs of a failed stage are removed.
define cu_run
	@echo "oban_cu: $(1) -> $(CU_BUILD)/$(1).log"
	@$(2) > $(CU_BUILD)/$(1).log 2>&1 || \
	  { tail -20 $(CU_BUILD)/$(1).log; rm -f $(3); exit 1; }
endef

.PHONY: cu-force
cu-force:

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
$(CU_BUILD)/synth.hash: cu-force $(CU_RTL_LIST) $(CU_MACROS)
	$(call cu_hash,$(CU_FLOW) flow/oban_cu/synth.tcl $(CU_RTL_FILES) $(CU_MACROS),$(CU_RTL_LIST))

$(CU_BUILD)/synth.v: $(CU_BUILD)/synth.hash
	$(call cu_run,synth,$(YOSYS) -c flow/oban_cu/synth.tcl,$@)
	@cat $(CU_BUILD)/synth_cells.rpt

# --------------------------------------------------------------------------
# Floorplan and power grid
# --------------------------------------------------------------------------
$(CU_BUILD)/simd_early/abstract.hash: cu-force build/oban_simd/pdn.odb
	$(call cu_hash,build/oban_simd/pdn.odb flow/oban_cu/abstract.tcl $(CU_FLOW),)

$(SIMD_EARLY_LEF): $(CU_BUILD)/simd_early/abstract.hash
	@mkdir -p $(@D)
	$(call cu_run,abstract,$(OPENROAD) -no_init -exit flow/oban_cu/abstract.tcl,$@)

$(CU_BUILD)/simd_early/budget_%.hash: cu-force $(SIMD_LEF)
	$(call cu_hash,$(SIMD_LEF) flow/oban_cu/budget.tcl $(CU_FLOW),$*)

$(CU_BUILD)/simd_early/oban_simd_%.lib: $(CU_BUILD)/simd_early/budget_%.hash
	@mkdir -p $(@D)
	$(call cu_run,budget_$*,env BUDGET_CORNER=$* BUDGET_LIB=$@ tclsh flow/oban_cu/budget.tcl,$@)

CU_FLOORPLAN_TCL := flow/oban_cu/floorplan.tcl flow/oban_cu/scan.tcl flow/oban_cu/pins.tcl \
                    flow/oban_cu/fences.tcl

$(CU_BUILD)/floorplan.hash: cu-force $(CU_BUILD)/synth.v $(SIMD_LEF)
	$(call cu_hash,$(CU_FLOW) $(CU_FLOORPLAN_TCL) $(CU_SDC) $(CU_MACROS) $(SIMD_LEF) \
	  $(CU_BUILD)/synth.v,$(SIMD_LEF))

$(CU_BUILD)/floorplan.odb: $(CU_BUILD)/floorplan.hash
	$(call cu_run,floorplan,$(OPENROAD) -no_init -exit flow/oban_cu/floorplan.tcl,$@)

$(CU_BUILD)/pdn.hash: cu-force $(CU_BUILD)/floorplan.odb
	$(call cu_hash,$(CU_FLOW) flow/oban_cu/pdn.tcl flow/oban_cu/bumps.tcl scripts/bump_sources.tcl \
	  signoff/oban_cu.power.toml $(CU_BUILD)/floorplan.odb,)

$(CU_BUILD)/pdn.odb: $(CU_BUILD)/pdn.hash
	$(call cu_run,pdn,$(OPENROAD) -no_init -exit flow/oban_cu/pdn.tcl,$@)

# --------------------------------------------------------------------------
# Placement, clock tree, routing
# --------------------------------------------------------------------------
$(CU_BUILD)/place.hash: cu-force $(SIMD_LIBS) $(CU_BUILD)/pdn.odb
	$(call cu_hash,$(CU_FLOW) flow/oban_cu/place.tcl flow/oban_cu/scan.tcl flow/oban_cu/pins.tcl \
	  flow/oban_cu/fences.tcl $(CU_SDC) $(SIMD_LIBS) $(CU_BUILD)/pdn.odb,$(SIMD_LIBS))

$(CU_BUILD)/placed.odb: $(CU_BUILD)/place.hash
	$(call cu_run,place,$(OPENROAD) -no_init -exit flow/oban_cu/place.tcl,$@)

$(CU_BUILD)/cts_tree.hash: cu-force $(CU_BUILD)/placed.odb
	$(call cu_hash,$(CU_FLOW) flow/oban_cu/cts.tcl flow/oban_cu/fences.tcl flow/oban_cu/modes.tcl $(CU_SDC) \
	  $(CU_BUILD)/placed.odb,)

$(CU_BUILD)/cts_tree.odb: $(CU_BUILD)/cts_tree.hash
	$(call cu_run,cts_tree,$(OPENROAD) -no_init -exit flow/oban_cu/cts.tcl,$@)

$(CU_BUILD)/cts.hash: cu-force $(CU_BUILD)/cts_tree.odb
	$(call cu_hash,$(CU_FLOW) flow/oban_cu/balance.tcl flow/oban_cu/fences.tcl flow/oban_cu/modes.tcl $(CU_SDC) \
	  $(CU_BUILD)/cts_tree.odb,)

$(CU_BUILD)/cts.odb: $(CU_BUILD)/cts.hash
	$(call cu_run,cts,$(OPENROAD) -no_init -exit flow/oban_cu/balance.tcl,$@)

$(CU_BUILD)/grt.hash: cu-force $(CU_BUILD)/cts.odb
	$(call cu_hash,$(CU_FLOW) flow/oban_cu/grt.tcl flow/oban_cu/fences.tcl flow/oban_cu/modes.tcl $(CU_SDC) \
	  $(CU_BUILD)/cts.odb,$(CU_GRT_PASSES))

$(CU_BUILD)/global_route.odb: $(CU_BUILD)/grt.hash
	$(call cu_run,grt,$(OPENROAD) -no_init -exit flow/oban_cu/grt.tcl,$@)

$(CU_BUILD)/route.hash: cu-force $(CU_BUILD)/global_route.odb
	$(call cu_hash,$(CU_FLOW) flow/oban_cu/route.tcl flow/oban_cu/fences.tcl flow/oban_cu/modes.tcl $(CU_SDC) \
	  $(CU_BUILD)/global_route.odb,)

$(CU_BUILD)/final.odb: $(CU_BUILD)/route.hash
	$(call cu_run,route,$(OPENROAD) -no_init -exit flow/oban_cu/route.tcl,$@)

$(CU_BUILD)/final.def $(CU_BUILD)/final.v $(CU_BUILD)/final.spef: $(CU_BUILD)/final.odb

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------
# Abstract and Liberty of the routed top, one session a corner as for the
# partition's views. Each session reads the partition's view of its corner.
CU_VIEWS      := $(CU_BUILD)/views
CU_VIEW_LIBS  := $(foreach corner,ss tt ff,$(CU_VIEWS)/oban_cu_$(corner).lib)
CU_VIEW_SIMD  := $(SIMD_LIBS) $(SIMD_LIB_TT)

$(CU_VIEWS)/views.hash: cu-force $(CU_BUILD)/final.odb $(CU_BUILD)/final.spef $(CU_VIEW_SIMD)
	$(call cu_hash,$(CU_FLOW) flow/oban_cu/views.tcl constraints/oban_cu/func.sdc $(CU_VIEW_SIMD) \
	  $(CU_BUILD)/final.odb $(CU_BUILD)/final.spef,$(CU_VIEW_SIMD))

$(CU_VIEWS)/oban_cu.lef $(CU_VIEWS)/oban_cu_ss.lib &: $(CU_VIEWS)/views.hash
	$(call cu_run,views_ss,env VIEW_CORNER=ss $(OPENROAD) -no_init -exit flow/oban_cu/views.tcl,$(CU_VIEWS)/oban_cu.lef $(CU_VIEWS)/oban_cu_ss.lib)

$(CU_VIEWS)/oban_cu_tt.lib: $(CU_VIEWS)/views.hash
	$(call cu_run,views_tt,env VIEW_CORNER=tt $(OPENROAD) -no_init -exit flow/oban_cu/views.tcl,$@)

$(CU_VIEWS)/oban_cu_ff.lib: $(CU_VIEWS)/views.hash
	$(call cu_run,views_ff,env VIEW_CORNER=ff $(OPENROAD) -no_init -exit flow/oban_cu/views.tcl,$@)

# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------
# KLayout streams the DEF with the platform's layer map and merges the
# cells' GDS and the partition's own GDS. The platform has no layout of the
# SRF macro (fakeregfile_128x64) nor of the partition's SRAM
# (fakeram_256x64); both stay empty cells, black boxes to sign-off.
CU_SIMD_GDS  ?= build/oban_simd/eco.gds
CU_GDS_FILES  = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                $(CU_SIMD_GDS)
CU_LEF_FILES  = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(abspath $(SIMD_LEF))

# The .lyt names its LEFs relative to the DEF's folder. A macro whose LEF
# was not read is only a warning to KLayout, which then places a mirrored
# one (u_simd0 and u_simd1, MX) a macro's height off its place. A stream
# that meets such a macro fails.
define cu_gds_lefs
	@if grep -E "Macro not found in LEF|creating dummy macro" $(1); then \
	  rm -f $@; echo "$@: a macro's LEF was not read; see $(1)"; exit 1; fi
endef

# The .lyt is written again when its LEF list changes, as from the early
# abstract to the partition's own.
$(CU_BUILD)/klayout.hash: cu-force
	$(call cu_hash,$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(CU_LEF_FILES),$(CU_LEF_FILES))

$(CU_BUILD)/klayout.lyt: $(CU_BUILD)/klayout.hash
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $@ \
	  --lef-files $(CU_LEF_FILES) --reference-dir $(CU_BUILD)

$(CU_BUILD)/gds.hash: cu-force $(CU_BUILD)/final.def $(CU_BUILD)/klayout.lyt $(CU_SIMD_GDS)
	$(call cu_hash,$(CU_BUILD)/final.def $(CU_BUILD)/klayout.lyt $(CU_GDS_FILES),)

$(CU_BUILD)/final.gds: $(CU_BUILD)/gds.hash
	$(call cu_run,gds,env GDS_ALLOW_EMPTY='fakeram_256x64|fakeregfile_128x64' klayout -zz \
	  -rd design_name=oban_cu -rd in_def=$(CU_BUILD)/final.def -rd in_files="$(CU_GDS_FILES)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(CU_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py,$@)
	@grep -E "ERROR|WARN" $(CU_BUILD)/gds.log | head -n 20 || true
	$(call cu_gds_lefs,$(CU_BUILD)/gds.log)

# A detailed route that leaves violations writes no final database, only
# route_open.odb and .def (route.tcl). This streams that DEF the same way,
# to be looked at and measured: make check-spacing-cu
# SPACING_CU_GDS=$(CU_BUILD)/route_open.gds.
$(CU_BUILD)/route_open_gds.hash: cu-force $(CU_BUILD)/klayout.lyt $(CU_SIMD_GDS)
	$(call cu_hash,$(CU_BUILD)/route_open.def $(CU_BUILD)/klayout.lyt $(CU_GDS_FILES),)

$(CU_BUILD)/route_open.gds: $(CU_BUILD)/route_open_gds.hash
	@test -f $(CU_BUILD)/route_open.def || { echo "no $(CU_BUILD)/route_open.def: no detailed route has left violations"; exit 1; }
	$(call cu_run,route_open_gds,env GDS_ALLOW_EMPTY='fakeram_256x64|fakeregfile_128x64' klayout -zz \
	  -rd design_name=oban_cu -rd in_def=$(CU_BUILD)/route_open.def -rd in_files="$(CU_GDS_FILES)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(CU_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py,$@)
	$(call cu_gds_lefs,$(CU_BUILD)/route_open_gds.log)

# Layout picture of the floorplan, by KLayout from the database's shapes
$(CU_BUILD)/floorplan.png: $(CU_BUILD)/pdn.odb flow/oban_cu/picture.tcl flow/oban_cu/picture.py
	PICTURE_DB=$< PICTURE_SHAPES=$(CU_BUILD)/picture.txt \
	  $(OPENROAD) -no_init -exit flow/oban_cu/picture.tcl > $(CU_BUILD)/picture.log 2>&1
	$(PYTHON_EXE) flow/oban_cu/picture.py $(CU_BUILD)/picture.txt $@

# The same picture of the placement
$(CU_BUILD)/place.png: $(CU_BUILD)/placed.odb flow/oban_cu/picture.tcl flow/oban_cu/picture.py
	PICTURE_DB=$< PICTURE_SHAPES=$(CU_BUILD)/place_picture.txt \
	  $(OPENROAD) -no_init -exit flow/oban_cu/picture.tcl > $(CU_BUILD)/place_picture.log 2>&1
	$(PYTHON_EXE) flow/oban_cu/picture.py $(CU_BUILD)/place_picture.txt $@

# The congested gcells of the last global route over the clock-tree
# placement, red where a gcell's overflow is 8 or more
$(CU_BUILD)/congestion.png: $(CU_BUILD)/congestion_shapes.txt flow/oban_cu/picture.tcl flow/oban_cu/picture.py
	PICTURE_DB=$(CU_BUILD)/cts.odb PICTURE_SHAPES=$(CU_BUILD)/cts_picture.txt \
	  $(OPENROAD) -no_init -exit flow/oban_cu/picture.tcl > $(CU_BUILD)/cts_picture.log 2>&1
	$(PYTHON_EXE) flow/oban_cu/picture.py $(CU_BUILD)/cts_picture.txt $@ $(CU_BUILD)/congestion_shapes.txt

.PHONY: cu-synth cu-floorplan cu-pdn cu-place cu-cts cu-global-route cu-route cu-gds cu-open-gds cu-views cu-picture cu-place-picture cu-congestion-picture cu-channel-use
cu-synth: $(CU_BUILD)/synth.v
cu-floorplan: $(CU_BUILD)/floorplan.odb $(CU_BUILD)/pdn.odb
cu-pdn: $(CU_BUILD)/pdn.odb
cu-place: $(CU_BUILD)/placed.odb
cu-cts: $(CU_BUILD)/cts.odb
cu-global-route: $(CU_BUILD)/global_route.odb
cu-route: $(CU_BUILD)/final.odb
cu-gds: $(CU_BUILD)/final.gds
cu-open-gds: $(CU_BUILD)/route_open.gds
cu-views: $(CU_VIEWS)/oban_cu.lef $(CU_VIEW_LIBS)
cu-picture: $(CU_BUILD)/floorplan.png
cu-congestion-picture: $(CU_BUILD)/congestion.png
cu-place-picture: $(CU_BUILD)/place.png

# Cell area against row area by channel, on the placed database or on the
# one named by CHANNEL_DB
cu-channel-use: $(CU_BUILD)/placed.odb flow/oban_cu/channel_use.tcl
	$(OPENROAD) -no_init -exit flow/oban_cu/channel_use.tcl > $(CU_BUILD)/channel_use.log 2>&1 || \
	  { tail -20 $(CU_BUILD)/channel_use.log; exit 1; }
	@cat $(if $(CHANNEL_REPORT),$(CHANNEL_REPORT),$(CU_BUILD)/reports/channel_use.rpt)

# --------------------------------------------------------------------------
# Floorplan and scan targets
# --------------------------------------------------------------------------
# The check passes once for each database, settings and script; a failing
# run leaves no stamp, so it reruns. The databases are built first where
# they are stages of the flow.
CHECK_FLOORPLAN := scripts/check_floorplan.tcl

$(CU_BUILD)/check_floorplan_cu.hash: cu-force $(CU_CHECK_DB)
	$(call cu_hash,$(CHECK_FLOORPLAN) $(CU_FLOW) $(CU_CHECK_DB),$(CU_CHECK_DB))

$(CU_BUILD)/check_floorplan_cu.ok: $(CU_BUILD)/check_floorplan_cu.hash
	CHECK_LEVEL=oban_cu CHECK_DB=$(CU_CHECK_DB) $(OPENROAD) -no_init -exit $(CHECK_FLOORPLAN) \
	  | tee $(basename $@).log
	@grep -q '^CHECK_FLOORPLAN PASS' $(basename $@).log
	@touch $@

$(CU_BUILD)/check_floorplan_simd.hash: cu-force $(SIMD_CHECK_DB)
	$(call cu_hash,$(CHECK_FLOORPLAN) flow/oban_simd/setup.tcl $(wildcard flow/lib/*.tcl) \
	  $(SIMD_CHECK_DB),$(SIMD_CHECK_DB))

$(CU_BUILD)/check_floorplan_simd.ok: $(CU_BUILD)/check_floorplan_simd.hash
	CHECK_LEVEL=oban_simd CHECK_DB=$(SIMD_CHECK_DB) $(OPENROAD) -no_init -exit $(CHECK_FLOORPLAN) \
	  | tee $(basename $@).log
	@grep -q '^CHECK_FLOORPLAN PASS' $(basename $@).log
	@touch $@

.PHONY: check-floorplan check-floorplan-cu check-floorplan-simd
check-floorplan: check-floorplan-simd check-floorplan-cu
check-floorplan-cu: $(CU_BUILD)/check_floorplan_cu.ok
check-floorplan-simd: $(CU_BUILD)/check_floorplan_simd.ok

# --------------------------------------------------------------------------
# Rebank evidence
# --------------------------------------------------------------------------
REBANK_FILES ?= $(MACRO_LIST_DIR)/macros.txt $(MACRO_LIST_DIR)/macro_lefs.txt \
                $(MACRO_LIST_DIR)/macro_libs.txt \
                build/oban_simd/synth.v $(CU_BUILD)/synth.v $(CU_BUILD)/lefs.txt \
                build/oban_simd/floorplan.odb $(CU_BUILD)/floorplan.odb \
                $(sort $(wildcard build/oban_simd/*.odb build/oban_simd/*.v build/oban_simd/*.def \
                  $(CU_BUILD)/*.odb $(CU_BUILD)/*.v $(CU_BUILD)/*.def))
REBANK_LIST  := $(sort $(REBANK_FILES))

$(CU_BUILD)/check_rebank.hash: cu-force $(MACRO_LIST_DIR)/macros.txt build/oban_simd/pdn.odb \
  $(CU_BUILD)/floorplan.odb
	$(call cu_hash,scripts/check_rebank.sh $(wildcard $(REBANK_LIST)),$(REBANK_LIST))

$(CU_BUILD)/check_rebank.ok: $(CU_BUILD)/check_rebank.hash
	bash scripts/check_rebank.sh $(REBANK_LIST) | tee $(basename $@).log
	@grep -q '^CHECK_REBANK PASS' $(basename $@).log
	@touch $@

.PHONY: check-rebank
check-rebank: $(CU_BUILD)/check_rebank.ok

# --------------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------------
# Each case must make its check fail, with the named target failing.
.PHONY: check-cases
check-cases:
	bash tests/cases/run_cases.sh
