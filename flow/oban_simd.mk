# ==========================================================================
# oban_simd.mk  Make targets of the oban_simd partition flow
# ==========================================================================

SIMD_BUILD       ?= build/oban_simd
# The partition's synthesis reads its own files only, so that a change in
# the top's RTL leaves the partition's stages as they are.
SIMD_RTL_LIST    ?= rtl/oban_simd.f
SIMD_FUNC_SDC    ?= constraints/oban_simd/func.sdc
SIMD_SHIFT_SDC   ?= constraints/oban_simd/shift.sdc
PLATFORM_BUILD   ?= build/platform
SIMD_VIEWS       ?= $(SIMD_BUILD)/views
SIMD_SIGNOFF     ?= build/signoff/oban_simd_full
SIMD_SETUP       := flow/oban_simd/setup.tcl flow/lib/platform.tcl $(SIMD_OVERRIDES)

export SIMD_BUILD SIMD_RTL_LIST SIMD_FUNC_SDC SIMD_SHIFT_SDC SIMD_OVERRIDES

.PHONY: simd-synth simd-floorplan simd-global-place simd-place simd-image platform-macros simd-clean
.PHONY: simd-cts simd-global-route simd-route simd-eco simd-gds simd-views simd-route-image simd-signoff
simd-synth:        $(SIMD_BUILD)/synth.v
simd-floorplan:    $(SIMD_BUILD)/pdn.odb
simd-global-place: $(SIMD_BUILD)/scan.odb
simd-place:        $(SIMD_BUILD)/place.odb
simd-image:        $(SIMD_BUILD)/place.png
simd-cts:          $(SIMD_BUILD)/cts.odb
simd-global-route: $(SIMD_BUILD)/global_route.odb
simd-route:        $(SIMD_BUILD)/final.odb
simd-eco:          $(SIMD_BUILD)/eco.odb
simd-gds:          $(SIMD_BUILD)/eco.gds
simd-views:        $(SIMD_VIEWS)/oban_simd.lef $(foreach corner,ss tt ff,$(SIMD_VIEWS)/oban_simd_$(corner).lib)
simd-route-image:  $(SIMD_BUILD)/route.png
platform-macros:   $(PLATFORM_BUILD)/macros.txt

# --------------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------------
# A stage's .inputs file holds the hash of its input files' contents and is
# rewritten only when that hash changes, so a stage runs again only when
# an input really changed, not when a file was merely touched. The stamp
# rule names the upstream outputs, so that make builds them first; the
# stage rule names only its stamp, so an upstream file rewritten with the
# same content reruns nothing.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

# The RTL files that a .f list names, from the root or from the list's folder
simd_rtl_files = $(foreach entry,$(shell sed -e 's://.*$$::' -e 's:#.*$$::' -e '/^[+-]/d' $(SIMD_RTL_LIST) 2>/dev/null),$(firstword $(wildcard $(entry) $(dir $(SIMD_RTL_LIST))$(entry)) $(entry)))

.PHONY: simd-force
simd-force:

$(PLATFORM_BUILD)/platform.inputs: simd-force
	@mkdir -p $(@D)
	@ls $(FLOW_HOME)/platforms/asap7/lef $(FLOW_HOME)/platforms/asap7/lib/NLDM | sha256sum > $@.new
	@sha256sum scripts/macro_list.tcl >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SIMD_BUILD)/synth.inputs: simd-force $(PLATFORM_BUILD)/macros.txt $(SIMD_RTL_LIST)
	$(call content_stamp,$(SIMD_RTL_LIST) $(simd_rtl_files) flow/oban_simd/synth.tcl flow/lib/synth.tcl $(SIMD_SETUP) $(PLATFORM_BUILD)/macros.txt)

$(SIMD_BUILD)/floorplan.inputs: simd-force $(SIMD_BUILD)/synth.v
	$(call content_stamp,$(SIMD_BUILD)/synth.v flow/oban_simd/floorplan.tcl flow/oban_simd/pdn.tcl flow/lib/stage.tcl flow/lib/scan.tcl $(SIMD_SETUP) $(SIMD_FUNC_SDC))

$(SIMD_BUILD)/place.inputs: simd-force $(SIMD_BUILD)/pdn.odb
	$(call content_stamp,$(SIMD_BUILD)/pdn.odb flow/oban_simd/place.tcl flow/lib/stage.tcl $(SIMD_SETUP) $(SIMD_FUNC_SDC))

$(SIMD_BUILD)/scan.inputs: simd-force $(SIMD_BUILD)/global_place.odb
	$(call content_stamp,$(SIMD_BUILD)/global_place.odb flow/oban_simd/scan.tcl flow/lib/stage.tcl flow/lib/scan.tcl $(SIMD_SETUP) $(SIMD_FUNC_SDC))

$(SIMD_BUILD)/resize.inputs: simd-force $(SIMD_BUILD)/scan.odb
	$(call content_stamp,$(SIMD_BUILD)/scan.odb flow/oban_simd/resize.tcl flow/lib/stage.tcl $(SIMD_SETUP) $(SIMD_FUNC_SDC))

$(SIMD_BUILD)/cts.inputs: simd-force $(SIMD_BUILD)/place.odb
	$(call content_stamp,$(SIMD_BUILD)/place.odb flow/oban_simd/cts.tcl flow/lib/stage.tcl flow/lib/scan.tcl $(SIMD_SETUP) $(SIMD_FUNC_SDC))

$(SIMD_BUILD)/global_route.inputs: simd-force $(SIMD_BUILD)/cts.odb
	$(call content_stamp,$(SIMD_BUILD)/cts.odb flow/oban_simd/grt.tcl flow/lib/stage.tcl $(SIMD_SETUP) $(SIMD_FUNC_SDC))

$(SIMD_BUILD)/route.inputs: simd-force $(SIMD_BUILD)/global_route.odb
	$(call content_stamp,$(SIMD_BUILD)/global_route.odb flow/oban_simd/route.tcl flow/lib/stage.tcl $(SIMD_SETUP) $(SIMD_FUNC_SDC))

$(SIMD_BUILD)/eco_1.inputs: simd-force $(SIMD_BUILD)/final.odb
	$(call content_stamp,$(SIMD_BUILD)/final.odb $(SIMD_BUILD)/final.spef flow/oban_simd/eco.tcl flow/lib/stage.tcl $(SIMD_SETUP) $(SIMD_FUNC_SDC))

$(SIMD_BUILD)/eco_2.inputs: simd-force $(SIMD_BUILD)/eco_1.odb
	$(call content_stamp,$(SIMD_BUILD)/eco_1.odb $(SIMD_BUILD)/eco_1.spef flow/oban_simd/eco.tcl flow/lib/stage.tcl $(SIMD_SETUP) $(SIMD_FUNC_SDC))

$(SIMD_BUILD)/eco_3.inputs: simd-force $(SIMD_BUILD)/eco_2.odb
	$(call content_stamp,$(SIMD_BUILD)/eco_2.odb $(SIMD_BUILD)/eco_2.spef flow/oban_simd/eco.tcl flow/lib/stage.tcl $(SIMD_SETUP) $(SIMD_FUNC_SDC))

$(SIMD_BUILD)/eco_4.inputs: simd-force $(SIMD_BUILD)/eco_3.odb
	$(call content_stamp,$(SIMD_BUILD)/eco_3.odb $(SIMD_BUILD)/eco_3.spef flow/oban_simd/eco_clock.tcl flow/lib/stage.tcl $(SIMD_SETUP) $(SIMD_FUNC_SDC))

$(SIMD_BUILD)/eco_5.inputs: simd-force $(SIMD_BUILD)/eco_4.odb
	$(call content_stamp,$(SIMD_BUILD)/eco_4.odb $(SIMD_BUILD)/eco_4.spef flow/oban_simd/eco_clock.tcl flow/lib/stage.tcl $(SIMD_SETUP) $(SIMD_FUNC_SDC))

$(SIMD_BUILD)/eco.inputs: simd-force $(SIMD_BUILD)/eco_5.odb
	$(call content_stamp,$(SIMD_BUILD)/eco_5.odb $(SIMD_BUILD)/eco_5.spef flow/oban_simd/eco_clock.tcl flow/lib/stage.tcl $(SIMD_SETUP) $(SIMD_FUNC_SDC))

$(SIMD_BUILD)/gds.inputs: simd-force $(SIMD_BUILD)/eco.def $(SIMD_BUILD)/klayout.lyt
	$(call content_stamp,$(SIMD_BUILD)/eco.def $(SIMD_BUILD)/klayout.lyt $(SIMD_GDS_FILES))

$(SIMD_VIEWS)/views.inputs: simd-force $(SIMD_BUILD)/eco.odb
	$(call content_stamp,$(SIMD_BUILD)/eco.odb $(SIMD_BUILD)/eco.spef flow/oban_simd/views.tcl $(SIMD_SETUP) $(SIMD_FUNC_SDC))

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------
# Each tool's log goes to the build folder; a failure prints its tail.
simd_run = $(1) > $(2) 2>&1 || { tail -n 40 $(2); echo "failed: see $(2)"; exit 1; }

$(PLATFORM_BUILD)/macros.txt: $(PLATFORM_BUILD)/platform.inputs
	tclsh scripts/macro_list.tcl $(FLOW_HOME)/platforms/asap7 $(PLATFORM_BUILD)

$(SIMD_BUILD)/synth.v: $(SIMD_BUILD)/synth.inputs
	@test -f $(SIMD_RTL_LIST) || { echo "$(SIMD_RTL_LIST) is missing"; exit 1; }
	$(call simd_run,yosys -c flow/oban_simd/synth.tcl,$(SIMD_BUILD)/synth.log)
	@cat $(SIMD_BUILD)/synth_cells.rpt

$(SIMD_BUILD)/pdn.odb: $(SIMD_BUILD)/floorplan.inputs
	$(call simd_run,openroad -no_init -exit flow/oban_simd/floorplan.tcl,$(SIMD_BUILD)/floorplan.log)
	$(call simd_run,openroad -no_init -exit flow/oban_simd/pdn.tcl,$(SIMD_BUILD)/pdn.log)
	@cat $(SIMD_BUILD)/reports/floorplan_size.rpt

$(SIMD_BUILD)/global_place.odb: $(SIMD_BUILD)/place.inputs
	$(call simd_run,openroad -no_init -exit flow/oban_simd/place.tcl,$(SIMD_BUILD)/place.log)
	@head -n 1 $(SIMD_BUILD)/reports/global_place.rpt

$(SIMD_BUILD)/scan.odb: $(SIMD_BUILD)/scan.inputs
	$(call simd_run,openroad -no_init -exit flow/oban_simd/scan.tcl,$(SIMD_BUILD)/scan.log)
	@tail -n 1 $(SIMD_BUILD)/reports/scan_chains.rpt

$(SIMD_BUILD)/place.odb: $(SIMD_BUILD)/resize.inputs
	$(call simd_run,openroad -no_init -exit flow/oban_simd/resize.tcl,$(SIMD_BUILD)/resize.log)
	@head -n 1 $(SIMD_BUILD)/reports/repair.rpt
	@head -n 1 $(SIMD_BUILD)/reports/place.rpt

$(SIMD_BUILD)/place.png: $(SIMD_BUILD)/place.odb flow/oban_simd/image.tcl flow/lib/box_image.py
	$(call simd_run,openroad -no_init -exit flow/oban_simd/image.tcl,$(SIMD_BUILD)/image.log)
	$(call simd_run,klayout -zz -r flow/lib/box_image.py -rd boxes=$(SIMD_BUILD)/place_boxes.txt -rd png=$@,$(SIMD_BUILD)/image.log)

$(SIMD_BUILD)/cts.odb: $(SIMD_BUILD)/cts.inputs
	$(call simd_run,openroad -no_init -exit flow/oban_simd/cts.tcl,$(SIMD_BUILD)/cts.log)
	@head -n 1 $(SIMD_BUILD)/reports/cts.rpt

$(SIMD_BUILD)/global_route.odb: $(SIMD_BUILD)/global_route.inputs
	$(call simd_run,openroad -no_init -exit flow/oban_simd/grt.tcl,$(SIMD_BUILD)/global_route.log)
	@head -n 1 $(SIMD_BUILD)/reports/global_route.rpt

$(SIMD_BUILD)/final.odb: $(SIMD_BUILD)/route.inputs
	$(call simd_run,openroad -no_init -exit flow/oban_simd/route.tcl,$(SIMD_BUILD)/route.log)
	@head -n 1 $(SIMD_BUILD)/reports/final.rpt

$(SIMD_BUILD)/final.def $(SIMD_BUILD)/final.v $(SIMD_BUILD)/final.spef: $(SIMD_BUILD)/final.odb

# The ECO on the routed database (flow/oban_simd/eco.tcl) runs in three
# rounds: final.odb to eco_1.odb, eco_1.odb to eco_2.odb, then eco_2.odb to
# eco_3.odb, each with its DEF, netlist and parasitics. The stage's later
# rounds do the same work on what still misses: after two rounds a register
# behind a clock buffer of the second round missed hold at FF by 1.4 ps,
# since that buffer's wires were not yet routed when the round repaired
# hold. Three clock rounds (flow/oban_simd/eco_clock.tcl) follow: eco_3.odb
# to eco_4.odb, eco_4.odb to eco_5.odb, then eco_5.odb to eco.odb, the
# partition's hand-off. They split leaf buffers that clock several SRAMs,
# judge clock slew at TT, put port registers that have a clock buffer of
# their own back on a split leaf, and move clock drivers at the ends of row
# segments between the straps. Each later one repairs what the routes of the
# one before added: a leaf net that took a sink buffer was routed again
# with 105 M2 and 115 M3 segments in place of 28 and 25, and its far sink
# went from 55.8 to 86.6 ps at TT; that sink's own buffer, timed before its
# wires were routed, then left hold at FF 15.9 ps short. A round
# whose detailed route stops on a pin with no access point (DRT-1231) is
# run again with the pin listed, at most four times in all; a pin listed
# twice fails.
SIMD_ECO_RUNS ?= 4

# Arguments: the database read, the database written, the round's script
define simd_eco_round
	@rm -f $(SIMD_BUILD)/$(2)_pins.txt $(SIMD_BUILD)/$(2)_run*.log
	@run=1; while :; do \
	  echo "$(2) run $$run -> $(SIMD_BUILD)/$(2)_run$$run.log"; \
	  ECO_FROM=$(1) ECO_TO=$(2) openroad -no_init -exit flow/oban_simd/$(or $(3),eco.tcl) \
	    > $(SIMD_BUILD)/$(2)_run$$run.log 2>&1; status=$$?; \
	  cp $(SIMD_BUILD)/$(2)_run$$run.log $(SIMD_BUILD)/$(2).log; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  pin=$$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(SIMD_BUILD)/$(2).log | head -n 1); \
	  if [ -z "$$pin" ] || [ $$run -ge $(SIMD_ECO_RUNS) ] || \
	     grep -qxF "$$pin" $(SIMD_BUILD)/$(2)_pins.txt 2>/dev/null; then \
	    tail -n 40 $(SIMD_BUILD)/$(2).log; echo "failed: see $(SIMD_BUILD)/$(2).log"; exit 1; fi; \
	  echo "$$pin" >> $(SIMD_BUILD)/$(2)_pins.txt; \
	  echo "$(2): $$pin has no access point; listed for the next run"; \
	  run=$$((run + 1)); \
	done
	@head -n 1 $(SIMD_BUILD)/reports/$(2).rpt
endef

$(SIMD_BUILD)/eco_1.odb: $(SIMD_BUILD)/eco_1.inputs
	$(call simd_eco_round,final,eco_1)

$(SIMD_BUILD)/eco_1.spef: $(SIMD_BUILD)/eco_1.odb

$(SIMD_BUILD)/eco_2.odb: $(SIMD_BUILD)/eco_2.inputs
	$(call simd_eco_round,eco_1,eco_2)

$(SIMD_BUILD)/eco_2.spef: $(SIMD_BUILD)/eco_2.odb

$(SIMD_BUILD)/eco_3.odb: $(SIMD_BUILD)/eco_3.inputs
	$(call simd_eco_round,eco_2,eco_3)

$(SIMD_BUILD)/eco_3.spef: $(SIMD_BUILD)/eco_3.odb

$(SIMD_BUILD)/eco_4.odb: $(SIMD_BUILD)/eco_4.inputs
	$(call simd_eco_round,eco_3,eco_4,eco_clock.tcl)

$(SIMD_BUILD)/eco_4.spef: $(SIMD_BUILD)/eco_4.odb

$(SIMD_BUILD)/eco_5.odb: $(SIMD_BUILD)/eco_5.inputs
	$(call simd_eco_round,eco_4,eco_5,eco_clock.tcl)

$(SIMD_BUILD)/eco_5.spef: $(SIMD_BUILD)/eco_5.odb

$(SIMD_BUILD)/eco.odb: $(SIMD_BUILD)/eco.inputs
	$(call simd_eco_round,eco_5,eco,eco_clock.tcl)

$(SIMD_BUILD)/eco.def $(SIMD_BUILD)/eco.v $(SIMD_BUILD)/eco.spef: $(SIMD_BUILD)/eco.odb

# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------
# KLayout reads the DEF with the platform's layer map and finds the LEFs
# relative to the DEF's folder, so its technology file is written there.
# The platform has no layout of fakeram_256x64, which stays an empty cell
# and is a black box to sign-off.
SIMD_GDS_FILES = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SIMD_LEF_FILES = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

$(SIMD_BUILD)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(SIMD_LEF_FILES) --reference-dir $(SIMD_BUILD)

$(SIMD_BUILD)/eco.gds: $(SIMD_BUILD)/gds.inputs
	$(call simd_run,env GDS_ALLOW_EMPTY='fakeram_256x64' klayout -zz -rd design_name=oban_simd \
	  -rd in_def=$(SIMD_BUILD)/eco.def -rd in_files="$(SIMD_GDS_FILES)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(SIMD_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py,$(SIMD_BUILD)/gds.log)
	@grep -E "ERROR|WARN" $(SIMD_BUILD)/gds.log | head -n 20 || true
	@if grep -E "Macro not found in LEF|creating dummy macro" $(SIMD_BUILD)/gds.log; then \
	  rm -f $@; echo "$@: a macro's LEF was not read (the .lyt names LEFs relative to the DEF's folder)"; exit 1; fi

# --------------------------------------------------------------------------
# Views for the top level
# --------------------------------------------------------------------------
# One session a corner, since with several corners loaded every view gets
# the slow clock-to-output.
$(SIMD_VIEWS)/oban_simd.lef $(SIMD_VIEWS)/oban_simd_ss.lib &: $(SIMD_VIEWS)/views.inputs
	$(call simd_run,env VIEW_CORNER=ss openroad -no_init -exit flow/oban_simd/views.tcl,$(SIMD_VIEWS)/views_ss.log)

$(SIMD_VIEWS)/oban_simd_tt.lib: $(SIMD_VIEWS)/views.inputs
	$(call simd_run,env VIEW_CORNER=tt openroad -no_init -exit flow/oban_simd/views.tcl,$(SIMD_VIEWS)/views_tt.log)

$(SIMD_VIEWS)/oban_simd_ff.lib: $(SIMD_VIEWS)/views.inputs
	$(call simd_run,env VIEW_CORNER=ff openroad -no_init -exit flow/oban_simd/views.tcl,$(SIMD_VIEWS)/views_ff.log)

# --------------------------------------------------------------------------
# Picture and sign-off
# --------------------------------------------------------------------------
$(SIMD_BUILD)/route.png: $(SIMD_BUILD)/eco.gds flow/oban_simd/route_image.py
	$(call simd_run,klayout -zz -r flow/oban_simd/route_image.py -rd gds=$(SIMD_BUILD)/eco.gds -rd png=$@,$(SIMD_BUILD)/route_image.log)

simd-signoff: $(SIMD_BUILD)/eco.odb $(SIMD_BUILD)/eco.gds
	signoff run signoff/oban_simd.toml -j 8 --out $(SIMD_SIGNOFF)

simd-clean:
	rm -rf $(SIMD_BUILD)
