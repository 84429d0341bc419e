# Top-level flow

TOP_CFG := flow/opa_top.cfg.tcl
PYTHON_EXE ?= python3
OPA_SLICE_VIEWS ?= build/opa_slice/views
OPA_SLICE_GDS ?= build/opa_slice/final.gds
export OPA_SLICE_VIEWS OPA_SLICE_GDS

TOP_RTL := $(call setting,opa_top,design(rtl))
TOP_SDC := $(call setting,opa_top,timing(sdc))
TOP_SLICE_LEF := $(call setting,opa_top,slice(lef))
TOP_SLICE_LIBS := $(call setting,opa_top,slice(lib,slow)) $(call setting,opa_top,slice(lib,fast))
TOP_COMMON := $(TOP_CFG) $(TOP_SDC) $(TOP_SLICE_LEF) $(TOP_SLICE_LIBS) flow/scripts/platform.tcl \
  flow/scripts/spares.tcl flow/top/libraries.tcl flow/top/timing_setup.tcl
TOP_SLICE_GDS := $(call setting,opa_top,slice(gds))

# Detailed routing is the one stage that takes more threads. Six leave room
# for the second revision routing beside the base in the whole sign-off.
TOP_ROUTE_THREADS ?= 6

# Layout files that the GDS is streamed with
TOP_KIT := $(FLOW_HOME)/platforms/asap7
TOP_STREAM_LEFS := $(TOP_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,L R SL,$(TOP_KIT)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) $(TOP_SLICE_LEF)
TOP_STREAM_GDS := $(foreach tag,L R SL,$(TOP_KIT)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) $(TOP_SLICE_GDS)

# Stage rules of one revision: $(call top_run,RUN,OUT,REVISION,SCAN_ORDER,SPARE_CENTRES)
# A revision with a scan order stitches its chains in the order of that
# report, so that it keeps the logic of the revision that wrote it, and one
# with spare centres places that revision's spare clusters in its own rows.
define top_run
$(1)_ENV := FLOW_CONFIG=$(TOP_CFG) FLOW_OUT=$(2) OPA_REVISION=$(3) OPA_SCAN_ORDER=$(4) OPA_SPARE_CENTRES=$(5) \
  FLOW_THREADS=$(THREADS) FLOW_SDC= FLOW_RTL=

$(2)/stamps/%: private STAMP_EXTRA := revision $(3), slice views $(OPA_SLICE_VIEWS), slice layout $(OPA_SLICE_GDS)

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

$(2)/stamps/3_place: $(2)/2_floorplan.odb $(TOP_COMMON) $(4) $(5) \
  flow/top/place.tcl flow/top/rx_stages.tcl flow/top/rx_report.tcl flow/top/scan_stitch.tcl flow/top/north_copies.tcl FORCE
	$$(stamp)

$(2)/stamps/4_cts: $(2)/3_place.odb $(TOP_COMMON) flow/top/cts.tcl flow/top/clock_trunk.tcl flow/top/clock_balance.tcl flow/top/slice_clock.tcl flow/top/clock_report.tcl FORCE
	$$(stamp)

$(2)/stamps/5_grt: $(2)/4_cts.odb $(TOP_COMMON) flow/top/grt.tcl FORCE
	$$(stamp)

$(2)/stamps/6_route: private STAMP_EXTRA += , detailed routing on $(TOP_ROUTE_THREADS) threads
$(2)/stamps/6_route: $(2)/5_grt.odb $(TOP_COMMON) flow/top/route.tcl FORCE
	$$(stamp)

$(2)/stamps/6_eco: private STAMP_EXTRA += , detailed routing on $(TOP_ROUTE_THREADS) threads
$(2)/stamps/6_eco: $(2)/6_route.odb $(TOP_COMMON) flow/top/eco.tcl flow/top/clock_trim.tcl flow/top/slice_clock.tcl FORCE
	$$(stamp)

# Threshold-voltage ECO: a driver whose load is over its slew limit on the
# extracted wires takes the next faster flavour of the same footprint
$(2)/stamps/6_vt: $(2)/6_eco.odb $(TOP_COMMON) flow/top/vt_find.tcl flow/top/vt_apply.tcl FORCE
	$$(stamp)

$(2)/6_vt.odb: $(2)/stamps/6_vt
	@mkdir -p $(2)/logs $(2)/reports
	@echo "make: $(1) 6_vt"
	@start=$$$$SECONDS; \
	env $$($(1)_ENV) $$(OPENROAD) flow/top/vt_find.tcl 2>&1 | tee $(2)/logs/6_vt_find.log | $$(PROGRESS); \
	env $$($(1)_ENV) $$(OPENROAD) flow/top/vt_apply.tcl 2>&1 | tee $(2)/logs/6_vt_apply.log | $$(PROGRESS); \
	echo "make: $(1) 6_vt took $$$$((SECONDS - start)) s" | tee -a $(2)/logs/6_vt_apply.log

# Hold ECO: hold under the repair stage's margin on the extracted wires is
# repaired, and only the nets whose pins changed are routed again
$(2)/stamps/6_hold: private STAMP_EXTRA += , detailed routing on $(TOP_ROUTE_THREADS) threads
$(2)/stamps/6_hold: $(2)/6_vt.odb $(TOP_COMMON) flow/top/hold.tcl FORCE
	$$(stamp)

$(2)/stamps/7_final: $(2)/6_hold.odb $(TOP_COMMON) flow/top/final.tcl flow/top/slice_clock.tcl flow/top/clock_report.tcl FORCE
	$$(stamp)

$(2)/2_floorplan.odb $(2)/3_place.odb $(2)/4_cts.odb $(2)/5_grt.odb $(2)/6_route.odb $(2)/6_eco.odb $(2)/6_hold.odb: $(2)/%.odb: $(2)/stamps/%
	@mkdir -p $(2)/logs
	@echo "make: $(1) $$*"
	@start=$$$$SECONDS; \
	env $$($(1)_ENV) FLOW_THREADS=$(THREADS) FLOW_ROUTE_THREADS=$(TOP_ROUTE_THREADS) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/top/$$(word 2,$$(subst _, ,$$*)).tcl 2>&1 \
	  | tee $(2)/logs/$$*.log | $$(PROGRESS); \
	echo "make: $(1) $$* took $$$$((SECONDS - start)) s" | tee -a $(2)/logs/$$*.log

# Final database, DEF and netlist, timed with extracted parasitics
$(2)/final.odb: $(2)/stamps/7_final
	@mkdir -p $(2)/logs
	@echo "make: $(1) final"
	@start=$$$$SECONDS; \
	env $$($(1)_ENV) $$(OPENROAD) flow/top/final.tcl 2>&1 | tee $(2)/logs/7_final.log | $$(PROGRESS); \
	echo "make: $(1) final took $$$$((SECONDS - start)) s" | tee -a $(2)/logs/7_final.log
$(2)/final.def $(2)/final.v $(2)/final.spef: $(2)/final.odb

# GDS, with the kit's cells and the slices as instances of their own layouts
# The LEF paths in the technology file count from the DEF's folder. The kit
# ships no layout of the SRAMs inside the slices, so those cells stay empty.
$(2)/stamps/gds: $(2)/final.def $(TOP_STREAM_LEFS) $(TOP_STREAM_GDS) scripts/merge_gds.py FORCE
	$$(stamp)

# The top is streamed with the slice as an empty cell, and the slice's own
# structures are then copied in byte for byte. Streaming with the slice GDS
# merges its cells with the kit's same-named ones and reorders the slice.
$(2)/final.gds: $(2)/stamps/gds
	@echo "make: $(1) GDS"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_KIT)/KLayout/asap7.lyt \
	  --output $(2)/klayout.lyt --lef-files $(TOP_STREAM_LEFS) --reference-dir $(2)
	@rm -f $(2)/top_only.gds
	@GDS_ALLOW_EMPTY='fakeram7_.*|opa_slice$$$$' klayout -zz -rx -rd design_name=opa_top -rd in_def=$(2)/final.def \
	  -rd in_files="$(filter-out $(TOP_SLICE_GDS),$(TOP_STREAM_GDS))" \
	  -rd seal_file="" -rd out_file=$(2)/top_only.gds -rd tech_file=$(2)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(2)/logs/6_gds.log | grep -E '^\[(ERROR|WARNING)\]' || true
	@if grep -q '^\[ERROR\]' $(2)/logs/6_gds.log; then rm -f $$@ $(2)/top_only.gds; echo "make: $(1) GDS failed"; exit 1; fi
	@python3 scripts/merge_gds.py --top $(2)/top_only.gds --slice $(TOP_SLICE_GDS) --out $$@ --allow-undefined 'fakeram7_.*' \
	  2>&1 | tee -a $(2)/logs/6_gds.log || { rm -f $$@ $(2)/top_only.gds; echo "make: $(1) GDS failed"; exit 1; }
	@rm -f $(2)/top_only.gds
endef

$(eval $(call top_run,opa_top,build/opa_top,1,))
$(eval $(call top_run,opa_top_rev2,build/opa_top_rev2,2,build/opa_top/reports/scan_chains.txt,build/opa_top/reports/spare_centres.txt))
build/opa_top/reports/scan_chains.txt build/opa_top/reports/spare_centres.txt: build/opa_top/3_place.odb

# Layout picture of the routed top, with the clock trees and the second revision's north edge
build/opa_top/stamps/picture: build/opa_top/final.odb build/opa_top/2_floorplan.odb scripts/layout_picture.py FORCE
	$(stamp)

doc/layout_top.png: build/opa_top/stamps/picture
	@echo "make: opa_top layout picture"
	@$(PYTHON_EXE) scripts/layout_picture.py build/opa_top/final.odb $@ \
	  --highlight "u_rx_stage_0.*=receive stage 0" --highlight "u_rx_stage_1.*=receive stage 1" \
	  --highlight "clk*=" --highlight "spare_*=spare cells" \
	  --mark "$$(awk '$$1 == "second_north_edge" {print $$2}' build/opa_top/reports/floorplan.txt)=second revision north edge"

# Layout picture of the routed second revision
build/opa_top_rev2/stamps/picture: build/opa_top_rev2/final.odb scripts/layout_picture.py FORCE
	$(stamp)

doc/layout_top_rev2.png: build/opa_top_rev2/stamps/picture
	@echo "make: opa_top_rev2 layout picture"
	@$(PYTHON_EXE) scripts/layout_picture.py build/opa_top_rev2/final.odb $@ \
	  --highlight "u_rx_stage_0.*=receive stage 0" --highlight "u_rx_stage_1.*=receive stage 1" \
	  --highlight "clk*=" --highlight "spare_*=spare cells"

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-vt top-hold top-final top-gds top-picture
.PHONY: top-rev2-floorplan top-rev2-place top-rev2-final top-rev2-gds top-rev2-picture ci-top clean-top
top-synth: build/opa_top/1_synth.v
top-floorplan: build/opa_top/2_floorplan.odb
top-place: build/opa_top/3_place.odb
top-cts: build/opa_top/4_cts.odb
top-grt: build/opa_top/5_grt.odb
top-route: build/opa_top/6_route.odb
top-eco: build/opa_top/6_eco.odb
top-vt: build/opa_top/6_vt.odb
top-hold: build/opa_top/6_hold.odb
top-final: build/opa_top/final.odb
top-gds: build/opa_top/final.gds
top-picture: doc/layout_top.png
top-rev2-floorplan: build/opa_top_rev2/2_floorplan.odb
top-rev2-place: build/opa_top_rev2/3_place.odb
top-rev2-final: build/opa_top_rev2/final.odb
top-rev2-gds: build/opa_top_rev2/final.gds
top-rev2-picture: doc/layout_top_rev2.png

# Synthesis and floorplan of the top, which the early sign-off run and the
# floorplan check read. The floorplan stops on an SDC object that matches
# nothing, an illegal slice, a slice pin off the tracks or an open supply pin.
ci-top: build/opa_top/2_floorplan.odb
	@echo "ci-top: passed"
ci: ci-top

clean-top:
	rm -rf $(foreach out,build/opa_top build/opa_top_rev2,$(out)/stamps $(out)/logs $(out)/reports \
	  $(out)/1_synth.v $(out)/scan_exclude.txt $(out)/2_floorplan.odb $(out)/3_place.odb \
	  $(out)/4_cts.odb $(out)/5_grt.odb $(out)/6_route.odb $(out)/6_eco.odb $(out)/6_vt.odb $(out)/6_hold.odb $(out)/maze.log $(out)/klayout.lyt \
	  $(out)/final.odb $(out)/final.def $(out)/final.v $(out)/final.gds)

# Scan shift simulation of the top's own chains, of either revision
TOP_SCAN_BUILD ?= build/opa_top
TOP_SCAN_OUT ?= build/own_checks/scan_shift_top
TOP_SCAN_SIM = $(PYTHON_EXE) scripts/scan_shift_sim_top.py --netlist $(TOP_SCAN_BUILD)/final.v \
  --chains $(TOP_SCAN_BUILD)/reports/scan_chains.txt --slice-lib $(OPA_SLICE_VIEWS)/opa_slice_typical.lib

.PHONY: check-scan-top check-scan-top-faults
check-scan-top: $(TOP_SCAN_BUILD)/final.v
	$(TOP_SCAN_SIM) --out $(TOP_SCAN_OUT)

# Cut each chain in its middle and expect the simulation to fail
check-scan-top-faults: $(TOP_SCAN_BUILD)/final.v
	@for chain in 8 9; do \
	  if $(TOP_SCAN_SIM) --break-chain $$chain --out $(TOP_SCAN_OUT)_break_$$chain; then \
	    echo "check-scan-top-faults: chain $$chain was cut and the simulation still passed"; exit 1; \
	  fi; \
	  echo "check-scan-top-faults: chain $$chain was cut and the simulation failed"; \
	done
