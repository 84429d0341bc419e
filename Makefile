# Dambulla-OPA build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE

export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow

# One locale, and OpenMP on the stage's own thread count with no dynamic
# change of it, whatever the shell and the host's core count
export LC_ALL := C.UTF-8
export OMP_DYNAMIC := false

THREADS := 4
export OMP_NUM_THREADS := $(THREADS)
YOSYS := yosys
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
# Every tool, the kit and the flow utilities, by version and checksum. Each
# stage stamp holds them, so that a change of any makes the stages run again.
TOOL_VERSIONS := $(shell bash scripts/tool_versions.sh $(FLOW_HOME))
ifneq ($(or $(findstring ERROR,$(TOOL_VERSIONS)),$(if $(TOOL_VERSIONS),,empty)),)
$(error cannot name the tools: $(or $(TOOL_VERSIONS),scripts/tool_versions.sh printed nothing))
endif

.PHONY: all
all: slice-views

# Read one setting of a level
setting = $(shell tclsh flow/scripts/setting.tcl flow/$(1).cfg.tcl '$(2)')

# Show the flow's own progress lines, the tools' warnings and errors
PROGRESS := awk '/^[a-z_ ]+: |^\[(WARNING|ERROR)|^Error/ { print; fflush() }'

# Settings of every run that a stamp names besides its inputs
RUN_SETTINGS = threads $(THREADS), OpenMP threads $(OMP_NUM_THREADS) unless the stage sets its own, OMP_DYNAMIC $(OMP_DYNAMIC), LC_ALL $(LC_ALL)

# Write a stamp with the hashes of a stage's inputs, the tool versions and
# the run's settings. Its date moves only when one of them changes, so a
# stage reruns on a change of content, never of date alone. The scratch file
# carries the shell's process number, since the whole sign-off runs several
# makes that check the same stamps at once.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(TOOL_VERSIONS)"; echo "$(RUN_SETTINGS)"; echo "$(STAMP_EXTRA)"; } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "stamp: $(notdir $@) changed"; fi
endef

# Threads of a stage: four, or eight for detailed routing. Every stage
# gives the same database at its pinned count, at any path and with any
# HOME (runs/determinism.rst). No stage mirrors cells: optimize_mirroring
# flipped other cells with the thread interleaving and with the length of
# HOME or of the clone's path (design review S14).
ROUTE_STAGES := 5_route 5_2_eco
stage_threads = $(if $(filter $(ROUTE_STAGES),$(1)),8,$(THREADS))

# Stages that insert, keep or report the spare cells and decap
SPARE_STAGES := 3_place 4_1_cts 4_cts 5_1_global_route 5_route 5_2_eco 6_final

# One OpenROAD stage: $(call openroad_stage,RUN,STAGE,SCRIPT,INPUTS)
define openroad_stage
$(if $(filter $(ROUTE_STAGES),$(2)),$$($(1)_OUT)/stamps/$(2): private STAMP_EXTRA += threads $$(call stage_threads,$(2)))
$$($(1)_OUT)/stamps/$(2): $(3) $(4) $$($(1)_COMMON) $(if $(filter $(SPARE_STAGES),$(2)),flow/scripts/spares.tcl) FORCE
	$$(stamp)

$$($(1)_OUT)/$(2).odb: $$($(1)_OUT)/stamps/$(2)
	@mkdir -p $$($(1)_OUT)/logs
	@echo "make: $(1) $(2)"
	@start=$$$$SECONDS; \
	env $$($(1)_ENV) FLOW_THREADS=$$(call stage_threads,$(2)) OMP_NUM_THREADS=$$(call stage_threads,$(2)) \
	  openroad -no_init -no_splash -threads $$(call stage_threads,$(2)) -exit $(3) 2>&1 \
	  | tee $$($(1)_OUT)/logs/$(2).log | $$(PROGRESS); \
	echo "make: $(1) $(2) took $$$$((SECONDS - start)) s" | tee -a $$($(1)_OUT)/logs/$(2).log
endef

# Stage rules of one run of a level:
# $(call flow_run,RUN,LEVEL,OUT,SYNTH_SCRIPT,SYNTH_ENV)
define flow_run
$(1)_CFG := flow/$(2).cfg.tcl
$(1)_OUT := $(3)
$(1)_DESIGN := $$(call setting,$(2),design(file))
$(1)_RTL := $$(shell jq -r '.files[]' $$($(1)_DESIGN))
$(1)_SDC := $$(call setting,$(2),timing(sdc))
$(1)_ENV := FLOW_CONFIG=$$($(1)_CFG) FLOW_OUT=$(3) FLOW_THREADS=$(THREADS) FLOW_SDC=
$(1)_COMMON := $$($(1)_CFG) $$($(1)_DESIGN) $$($(1)_SDC) flow/scripts/platform.tcl flow/scripts/load.tcl

$(3)/stamps/synth: STAMP_EXTRA := $(5)
$(3)/stamps/synth: $$($(1)_RTL) $$($(1)_CFG) $$($(1)_DESIGN) $(4) flow/yosys/synth.tcl flow/scripts/platform.tcl FORCE
	$$(stamp)

$(3)/synth.v: $(3)/stamps/synth
	@mkdir -p $(3)/logs
	@echo "make: $(1) synthesis"
	@start=$$$$SECONDS; \
	env $$($(1)_ENV) $(5) $$(YOSYS) -q -l $(3)/logs/1_1_yosys.log -c $(4) 2>&1 | $$(PROGRESS); \
	echo "make: $(1) synthesis took $$$$((SECONDS - start)) s" | tee -a $(3)/logs/1_1_yosys.log

$$(eval $$(call openroad_stage,$(1),1_synth,flow/scripts/synth.tcl,$(3)/synth.v))
$(3)/scan_exclude.txt: $(3)/synth.v

$$(eval $$(call openroad_stage,$(1),2_1_floorplan,flow/scripts/floorplan.tcl,$(3)/1_synth.odb $(3)/scan_exclude.txt scripts/scan_swap.tcl $$(call setting,$(2),floorplan(script))))
$$(eval $$(call openroad_stage,$(1),2_2_pdn,flow/scripts/pdn.tcl,$(3)/2_1_floorplan.odb $$(call setting,$(2),pdn(script))))
$$(eval $$(call openroad_stage,$(1),2_floorplan,flow/scripts/pins.tcl,$(3)/2_2_pdn.odb $$(call setting,$(2),floorplan(pins_script))))
$$(eval $$(call openroad_stage,$(1),3_1_global_place,flow/scripts/global_place.tcl,$(3)/2_floorplan.odb))
$$(eval $$(call openroad_stage,$(1),3_2_scan,flow/scripts/scan.tcl,$(3)/3_1_global_place.odb scripts/scan_stitch.tcl))
$$(eval $$(call openroad_stage,$(1),3_place,flow/scripts/place.tcl,$(3)/3_2_scan.odb))
$$(eval $$(call openroad_stage,$(1),4_1_cts,flow/scripts/cts.tcl,$(3)/3_place.odb))
$$(eval $$(call openroad_stage,$(1),4_cts,flow/scripts/cts_repair.tcl,$(3)/4_1_cts.odb))
$$(eval $$(call openroad_stage,$(1),5_1_global_route,flow/scripts/global_route.tcl,$(3)/4_cts.odb))
$$(eval $$(call openroad_stage,$(1),5_route,flow/scripts/route.tcl,$(3)/5_1_global_route.odb))
$$(eval $$(call openroad_stage,$(1),5_2_eco,flow/scripts/eco.tcl,$(3)/5_route.odb flow/scripts/trim_hold.tcl))
$$(eval $$(call openroad_stage,$(1),6_final,flow/scripts/final.tcl,$(3)/5_2_eco.odb))
endef

# Stage that the views are written from. CI writes them from the placed
# slice, so that the top's floorplan and early checks run without routing.
VIEW_STAGE ?= 6_final

# Timing view of a level at one corner: $(call view_rule,RUN,LEVEL,CORNER)
define view_rule
$$($(1)_OUT)/stamps/view_$(3): private STAMP_EXTRA := view stage $(VIEW_STAGE)
$$($(1)_OUT)/stamps/view_$(3): flow/scripts/views.tcl $$($(1)_OUT)/$(VIEW_STAGE).odb $$($(1)_COMMON) FORCE
	$$(stamp)

$$($(1)_OUT)/views/$(2)_$(3).lib: $$($(1)_OUT)/stamps/view_$(3)
	@mkdir -p $$($(1)_OUT)/logs
	@echo "make: $(1) $(3) view"
	@env $$($(1)_ENV) FLOW_CORNER=$(3) FLOW_VIEW_STAGE=$(VIEW_STAGE) $$(OPENROAD) flow/scripts/views.tcl \
	  2>&1 | tee $$($(1)_OUT)/logs/view_$(3).log | $$(PROGRESS)
endef

# Slice
$(eval $(call flow_run,opa_slice,opa_slice,build/opa_slice,flow/yosys/synth.tcl,))
$(foreach corner,slow typical fast,$(eval $(call view_rule,opa_slice,opa_slice,$(corner))))
build/opa_slice/views/opa_slice.lef: build/opa_slice/views/opa_slice_slow.lib
	@test -f $@

# GDS of the routed slice, streamed by KLayout with the kit's cell layouts.
# The kit ships no layout of the SRAMs, so they stay empty cells.
KIT_DIR := $(FLOW_HOME)/platforms/asap7
SLICE_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(shell jq -r '.macros[]' designs/opa_slice.json),$(KIT_DIR)/lef/$(macro).lef)
SLICE_CELL_GDS := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

build/opa_slice/stamps/gds: build/opa_slice/6_final.odb scripts/stream_gds.py FORCE
	$(stamp)

build/opa_slice/final.gds: build/opa_slice/stamps/gds
	@echo "make: opa_slice GDS"
	@klayout -b -r scripts/stream_gds.py -rd tech_file=$(KIT_DIR)/KLayout/asap7.lyt -rd def_file=build/opa_slice/final.def \
	  -rd top=opa_slice -rd lefs="$(SLICE_LEFS)" -rd gds_files="$(SLICE_CELL_GDS)" -rd allow_empty='fakeram7_.*' \
	  -rd out=build/opa_slice/final.new.gds 2>&1 | tee build/opa_slice/logs/gds.log | grep "^stream: "
	@mv build/opa_slice/final.new.gds $@

# Layout picture of the routed slice
build/opa_slice/stamps/picture: build/opa_slice/6_final.odb scripts/layout_picture.py FORCE
	$(stamp)

doc/layout_slice.png: build/opa_slice/stamps/picture
	@echo "make: opa_slice layout picture"
	@python3 scripts/layout_picture.py build/opa_slice/6_final.odb $@ --width 500 \
	  --highlight "u_phase_gen.*=phase generator" --highlight "u_mac.*=multiply-accumulate" \
	  --highlight "u_mapper.*=mapper" --highlight "u_halo.*=halo exchange" --highlight "spare_*=spare cells"

.PHONY: slice-synth slice-floorplan slice-global-place slice-scan slice-place slice-cts slice-route slice-eco slice-final
.PHONY: slice-views slice-picture slice-signoff ci-slice
slice-synth: build/opa_slice/1_synth.odb
slice-floorplan: build/opa_slice/2_floorplan.odb
slice-global-place: build/opa_slice/3_1_global_place.odb
slice-scan: build/opa_slice/3_2_scan.odb
slice-place: build/opa_slice/3_place.odb
slice-cts: build/opa_slice/4_cts.odb
slice-route: build/opa_slice/5_route.odb
slice-eco: build/opa_slice/5_2_eco.odb
slice-final: build/opa_slice/final.gds
slice-picture: doc/layout_slice.png
slice-views: build/opa_slice/views/opa_slice.lef $(foreach corner,slow typical fast,build/opa_slice/views/opa_slice_$(corner).lib)

# Whole sign-off run of the routed slice, both modes
slice-signoff: signoff-slice

# Synthesis, floorplan, grid and global placement of the slice. Each stage
# stops the run on an SDC object that matches nothing, an illegal macro, an
# open supply pin or an unconstrained endpoint.
ci-slice: build/opa_slice/3_1_global_place.odb
	@echo "ci-slice: passed"

# Continuous integration; other make files add their checks to it
.PHONY: ci
ci: ci-slice

# Lane count trial
LANES_VALUES := 3 4 5 8
$(foreach lanes,$(LANES_VALUES),$(eval $(call flow_run,opa_slice_lanes$(lanes),opa_slice,build/opa_slice/lanes/$(lanes),flow/yosys/lanes.tcl,FLOW_LANES=$(lanes))))

.PHONY: lanes
lanes: $(foreach lanes,$(LANES_VALUES),build/opa_slice/lanes/$(lanes)/3_place.odb)
	@for lanes in $(LANES_VALUES); do \
	  echo "lanes $$lanes: $$(grep -h '^cells' build/opa_slice/lanes/$$lanes/reports/1_synth_cells.txt) synthesized, $$(grep -h '^cells' build/opa_slice/lanes/$$lanes/reports/3_place_cells.txt) placed"; \
	done

.PHONY: clean-slice
clean-slice:
	rm -rf build/opa_slice/stamps build/opa_slice/logs build/opa_slice/reports build/opa_slice/views build/opa_slice/*.odb build/opa_slice/synth.v \
	  build/opa_slice/final.*

ifneq ($(wildcard flow/opa_top.mk),)
include flow/opa_top.mk
include flow/change.mk
endif
-include scripts/checks.mk
-include scripts/own_checks.mk
include scripts/backend_checks.mk
-include scripts/ir_checks.mk
-include scripts/signoff.mk
-include scripts/clock_checks.mk
-include scripts/rev2.mk
-include scripts/handoff.mk

# Leakage and capacitance of the kit's decap cells at SS, from its transistor models
.PHONY: decap-estimate
decap-estimate:
	$(PYTHON_EXE) scripts/decap_estimate.py
