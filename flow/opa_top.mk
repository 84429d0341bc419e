# Top-level flow

TOP_CFG := flow/opa_top.cfg.tcl
PYTHON_EXE ?= python3
OPA_SLICE_VIEWS ?= build/opa_slice/views
export OPA_SLICE_VIEWS

TOP_RTL := $(call setting,opa_top,design(rtl))
TOP_SDC := $(call setting,opa_top,timing(sdc))
TOP_SLICE_LEF := $(call setting,opa_top,slice(lef))
TOP_SLICE_LIBS := $(call setting,opa_top,slice(lib,slow)) $(call setting,opa_top,slice(lib,fast))
TOP_COMMON := $(TOP_CFG) $(TOP_SDC) $(TOP_SLICE_LEF) $(TOP_SLICE_LIBS) flow/scripts/platform.tcl \
  flow/top/libraries.tcl flow/top/timing_setup.tcl

# Stage rules of one revision: $(call top_run,RUN,OUT,REVISION)
define top_run
$(1)_ENV := FLOW_CONFIG=$(TOP_CFG) FLOW_OUT=$(2) OPA_REVISION=$(3)

$(2)/stamps/%: STAMP_EXTRA := revision $(3), slice views $(OPA_SLICE_VIEWS)

$(2)/stamps/synth: $(TOP_RTL) $(TOP_CFG) $(TOP_SLICE_LIBS) flow/top/synth.tcl flow/scripts/platform.tcl FORCE
	$$(stamp)

$(2)/1_synth.v: $(2)/stamps/synth
	@mkdir -p $(2)/logs
	@echo "make: $(1) synthesis"
	@start=$$$$SECONDS; \
	env $$($(1)_ENV) $$(YOSYS) -q -l $(2)/logs/1_synth.log -c flow/top/synth.tcl 2>&1 | $$(PROGRESS); \
	echo "make: $(1) synthesis took $$$$((SECONDS - start)) s" | tee -a $(2)/logs/1_synth.log
$(2)/scan_exclude.txt: $(2)/1_synth.v

$(2)/stamps/2_floorplan: $(2)/1_synth.v $(2)/scan_exclude.txt $(TOP_COMMON) scripts/scan_swap.tcl \
  flow/top/floorplan.tcl flow/top/slices.tcl flow/top/channel_taps.tcl flow/top/grid.tcl flow/top/pins.tcl FORCE
	$$(stamp)

$(2)/stamps/3_place: $(2)/2_floorplan.odb $(TOP_COMMON) \
  flow/top/place.tcl flow/top/rx_stages.tcl flow/top/rx_report.tcl FORCE
	$$(stamp)

$(2)/2_floorplan.odb $(2)/3_place.odb: $(2)/%.odb: $(2)/stamps/%
	@mkdir -p $(2)/logs
	@echo "make: $(1) $$*"
	@start=$$$$SECONDS; \
	env $$($(1)_ENV) $$(OPENROAD) flow/top/$$(word 2,$$(subst _, ,$$*)).tcl 2>&1 \
	  | tee $(2)/logs/$$*.log | $$(PROGRESS); \
	echo "make: $(1) $$* took $$$$((SECONDS - start)) s" | tee -a $(2)/logs/$$*.log
endef

$(eval $(call top_run,opa_top,build/opa_top,1))
$(eval $(call top_run,opa_top_rev2,build/opa_top_rev2,2))

# Layout picture of the placed top, with the second revision's north edge
build/opa_top/stamps/picture: build/opa_top/3_place.odb build/opa_top/2_floorplan.odb scripts/layout_picture.py FORCE
	$(stamp)

doc/layout_top.png: build/opa_top/stamps/picture
	@echo "make: opa_top layout picture"
	@$(PYTHON_EXE) scripts/layout_picture.py build/opa_top/3_place.odb $@ \
	  --highlight "u_rx_stage_0.*=receive stage 0" --highlight "u_rx_stage_1.*=receive stage 1" \
	  --mark "$$(awk '$$1 == "second_north_edge" {print $$2}' build/opa_top/reports/floorplan.txt)=second revision north edge"

.PHONY: top-synth top-floorplan top-place top-picture top-rev2-floorplan top-rev2-place ci-top clean-top
top-synth: build/opa_top/1_synth.v
top-floorplan: build/opa_top/2_floorplan.odb
top-place: build/opa_top/3_place.odb
top-picture: doc/layout_top.png
top-rev2-floorplan: build/opa_top_rev2/2_floorplan.odb
top-rev2-place: build/opa_top_rev2/3_place.odb

# Synthesis and floorplan of the top, which the early sign-off run and the
# floorplan check read. The floorplan stops on an SDC object that matches
# nothing, an illegal slice, a slice pin off the tracks or an open supply pin.
ci-top: build/opa_top/2_floorplan.odb
	@echo "ci-top: passed"
ci: ci-top

clean-top:
	rm -rf $(foreach out,build/opa_top build/opa_top_rev2,$(out)/stamps $(out)/logs $(out)/reports \
	  $(out)/1_synth.v $(out)/scan_exclude.txt $(out)/2_floorplan.odb $(out)/3_place.odb)
