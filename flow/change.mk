# Metal-only change on a routed level

LEVEL ?= opa_top
CHANGE ?=
CHANGE_BASE ?= build/$(LEVEL)/final.odb
CHANGE_BASE_GDS ?= $(dir $(CHANGE_BASE))final.gds
CHANGE_OUT ?= build/$(LEVEL)_change
CHANGE_ROUNDS ?= 3
# Sessions of one round that may stop on DRT-1231 before the round fails
CHANGE_ACCESS_ATTEMPTS ?= 4
# The description may name its patch, which several descriptions can share
CHANGE_PATCH = $(or $(if $(wildcard $(CHANGE)),$(shell jq -r '.patch // empty' $(CHANGE))),$(patsubst %.json,%.patch,$(CHANGE)))
# Threads of the change's sessions, pinned like every stage's. Six let the
# two revisions' changes run side by side in the whole sign-off.
CHANGE_THREADS := 6
CHANGE_OPENROAD := openroad -no_init -no_splash -threads $(CHANGE_THREADS) -exit

CHANGE_LEVELS := opa_slice opa_top opa_top_rev2
CHANGE_CONFIG = $(if $(filter opa_slice,$(LEVEL)),flow/opa_slice.cfg.tcl,flow/opa_top.cfg.tcl)
CHANGE_REVISION = $(if $(filter opa_top_rev2,$(LEVEL)),2,1)
CHANGE_ENV = CHANGE_LEVEL=$(LEVEL) CHANGE=$(CHANGE) FLOW_CONFIG=$(CHANGE_CONFIG) FLOW_OUT=$(CHANGE_OUT) \
  FLOW_THREADS=$(CHANGE_THREADS) OMP_NUM_THREADS=$(CHANGE_THREADS) FLOW_SDC= OPA_REVISION=$(CHANGE_REVISION)

# The slice's final stage writes final.odb beside 6_final.odb
build/opa_slice/final.odb: build/opa_slice/6_final.odb
	@test -f $@

.PHONY: change change-gds change-synth change-signoff clean-change

change: $(CHANGE_OUT)/final.odb
change-gds: $(CHANGE_OUT)/final.gds
change-synth: $(CHANGE_OUT)/synth.v

# Refuse a run without a change description or for an unknown level
.PHONY: change-arguments
change-arguments:
	@if [ -z "$(CHANGE)" ] || [ ! -f "$(CHANGE)" ]; then echo "change: give a change description, CHANGE=eco/NAME.json"; exit 1; fi
	@if [ -z "$(filter $(CHANGE_LEVELS),$(LEVEL))" ]; then echo "change: LEVEL must be one of $(CHANGE_LEVELS)"; exit 1; fi

$(CHANGE_OUT)/stamps/change: private STAMP_EXTRA := level $(LEVEL), change $(CHANGE), base $(CHANGE_BASE), rounds $(CHANGE_ROUNDS), access attempts $(CHANGE_ACCESS_ATTEMPTS), change threads $(CHANGE_THREADS)
$(CHANGE_OUT)/stamps/change: $(CHANGE) $(CHANGE_BASE) $(CHANGE_BASE_GDS) scripts/change_base_check.py $(wildcard runs/handoff_manifest_*.txt) $(CHANGE_CONFIG) flow/change/load.tcl flow/change/change.tcl \
  flow/change/timing.tcl flow/scripts/platform.tcl flow/scripts/load.tcl flow/scripts/spares.tcl flow/top/libraries.tcl \
  flow/top/timing_setup.tcl FORCE | change-arguments
	$(stamp)

# Change, then time it against its base. A round that misses timing on the
# changed paths plans a repair with the change's reserve spares, which the
# next round wires in. The stage stops when no reserve spare is left for a
# miss or after CHANGE_ROUNDS repairs.
$(CHANGE_OUT)/final.odb: $(CHANGE_OUT)/stamps/change
	@mkdir -p $(CHANGE_OUT)/logs $(CHANGE_OUT)/reports
	@rm -f $(addprefix $(CHANGE_OUT)/final.,odb def v spef) $(CHANGE_OUT)/change.* $(CHANGE_OUT)/repair_*.json \
	  $(CHANGE_OUT)/changed_nets.txt $(CHANGE_OUT)/reports/verdict.txt $(CHANGE_OUT)/reports/change_*_access_nets.txt \
	  $(CHANGE_OUT)/logs/change_*.attempt*.log
	@echo "make: $(LEVEL) change $(CHANGE) on $(CHANGE_BASE)"
	@release=$$(jq -r '.release // empty' $(CHANGE)); \
	if [ -z "$$release" ]; then echo "change: $(CHANGE) names no release, so its base cannot be checked"; exit 1; fi; \
	python3 scripts/change_base_check.py --release "$$release" --level $(LEVEL) --database $(CHANGE_BASE) \
	  --gds $(CHANGE_BASE_GDS) 2>&1 | tee $(CHANGE_OUT)/logs/base_check.log
	@start=$$SECONDS; round=0; description=$(CHANGE); input=$(CHANGE_BASE); \
	while true; do \
	  attempt=1; \
	  while true; do \
	    status=0; \
	    env $(CHANGE_ENV) CHANGE_ROUND=$$round CHANGE_FILE=$$description CHANGE_INPUT=$$input \
	      $(CHANGE_OPENROAD) flow/change/change.tcl 2>&1 | tee $(CHANGE_OUT)/logs/change_$$round.log | $(PROGRESS) || status=$$?; \
	    if [ $$status -eq 0 ]; then break; fi; \
	    if [ $$status -ne 3 ] || [ $$attempt -ge $(CHANGE_ACCESS_ATTEMPTS) ]; then \
	      echo "make: $(LEVEL) change round $$round stopped in attempt $$attempt (status $$status)"; exit 1; \
	    fi; \
	    mv $(CHANGE_OUT)/logs/change_$$round.log $(CHANGE_OUT)/logs/change_$$round.attempt$$attempt.log; \
	    echo "make: $(LEVEL) change round $$round, attempt $$attempt stopped on a pin without access point; routing again"; \
	    attempt=$$((attempt + 1)); \
	  done; \
	  if [ $$round -eq 0 ]; then \
	    env $(CHANGE_ENV) CHANGE_ROUND=0 CHANGE_LABEL=base CHANGE_TIMING_DB=$(CHANGE_BASE) \
	      $(CHANGE_OPENROAD) flow/change/timing.tcl 2>&1 | tee $(CHANGE_OUT)/logs/timing_base.log | $(PROGRESS); \
	  fi; \
	  env $(CHANGE_ENV) CHANGE_ROUND=$$round CHANGE_LABEL=change CHANGE_TIMING_DB=$(CHANGE_OUT)/change.odb \
	    $(CHANGE_OPENROAD) flow/change/timing.tcl 2>&1 | tee $(CHANGE_OUT)/logs/timing_$$round.log | $(PROGRESS); \
	  read verdict repair < $(CHANGE_OUT)/reports/verdict.txt; \
	  if [ "$$verdict" = closed ]; then break; fi; \
	  if [ "$$verdict" != repair ] || [ $$round -ge $(CHANGE_ROUNDS) ]; then \
	    echo "make: $(LEVEL) change does not close in metal alone after $$round repair rounds; nothing written to final.*"; \
	    exit 1; \
	  fi; \
	  round=$$((round + 1)); description=$$repair; input=$(CHANGE_OUT)/change.odb; \
	done; \
	for kind in def v spef odb; do mv $(CHANGE_OUT)/change.$$kind $(CHANGE_OUT)/final.$$kind; done; \
	echo "make: $(LEVEL) change wrote $(CHANGE_OUT)/final.odb, .def, .v and .spef after $$round repair rounds in $$((SECONDS - start)) s"
$(CHANGE_OUT)/final.def $(CHANGE_OUT)/final.v $(CHANGE_OUT)/final.spef: $(CHANGE_OUT)/final.odb

# GDS of the changed layout, streamed as the level's own GDS is
$(CHANGE_OUT)/stamps/gds: $(CHANGE_OUT)/final.def FORCE
	$(stamp)

ifeq ($(LEVEL),opa_slice)
$(CHANGE_OUT)/final.gds: $(CHANGE_OUT)/stamps/gds
	@echo "make: opa_slice change GDS"
	@klayout -b -r scripts/stream_gds.py -rd tech_file=$(KIT_DIR)/KLayout/asap7.lyt -rd def_file=$(CHANGE_OUT)/final.def \
	  -rd top=opa_slice -rd lefs="$(SLICE_LEFS)" -rd gds_files="$(SLICE_CELL_GDS)" -rd allow_empty='fakeram7_.*' \
	  -rd out=$(CHANGE_OUT)/final.new.gds 2>&1 | tee $(CHANGE_OUT)/logs/gds.log | grep "^stream: "
	@mv $(CHANGE_OUT)/final.new.gds $@
else
$(CHANGE_OUT)/final.gds: $(CHANGE_OUT)/stamps/gds
	@echo "make: $(LEVEL) change GDS"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_KIT)/KLayout/asap7.lyt \
	  --output $(CHANGE_OUT)/klayout.lyt --lef-files $(TOP_STREAM_LEFS) --reference-dir $(CHANGE_OUT)
	@rm -f $(CHANGE_OUT)/top_only.gds
	@GDS_ALLOW_EMPTY='fakeram7_.*|opa_slice$$' klayout -zz -rx -rd design_name=opa_top -rd in_def=$(CHANGE_OUT)/final.def \
	  -rd in_files="$(filter-out $(TOP_SLICE_GDS),$(TOP_STREAM_GDS))" \
	  -rd seal_file="" -rd out_file=$(CHANGE_OUT)/top_only.gds -rd tech_file=$(CHANGE_OUT)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(CHANGE_OUT)/logs/gds.log | grep -E '^\[(ERROR|WARNING)\]' || true
	@if grep -q '^\[ERROR\]' $(CHANGE_OUT)/logs/gds.log; then rm -f $@ $(CHANGE_OUT)/top_only.gds; echo "make: $(LEVEL) change GDS failed"; exit 1; fi
	@python3 scripts/merge_gds.py --top $(CHANGE_OUT)/top_only.gds --slice $(TOP_SLICE_GDS) --out $@ --allow-undefined 'fakeram7_.*' \
	  2>&1 | tee -a $(CHANGE_OUT)/logs/gds.log || { rm -f $@ $(CHANGE_OUT)/top_only.gds; echo "make: $(LEVEL) change GDS failed"; exit 1; }
	@rm -f $(CHANGE_OUT)/top_only.gds
endif

# Views of a changed slice, one corner a session
# A top that takes the changed slice reads them with
# OPA_SLICE_VIEWS=$(CHANGE_OUT)/views and OPA_SLICE_GDS=$(CHANGE_OUT)/final.gds.
CHANGE_VIEW_CORNERS := slow typical fast
.PHONY: change-views
ifeq ($(LEVEL),opa_slice)
change-views: $(foreach corner,$(CHANGE_VIEW_CORNERS),$(CHANGE_OUT)/views/opa_slice_$(corner).lib)
else
change-views:
	@echo "change-views: only a changed slice has views of its own (LEVEL=opa_slice)"; exit 1
endif

define change_view_rule
$(CHANGE_OUT)/stamps/view_$(1): private STAMP_EXTRA := level $(LEVEL), corner $(1)
$(CHANGE_OUT)/stamps/view_$(1): $(CHANGE_OUT)/final.odb $(CHANGE_OUT)/final.spef $(CHANGE_CONFIG) flow/change/views.tcl \
  flow/scripts/load.tcl flow/scripts/platform.tcl FORCE | change-arguments
	$$(stamp)

$(CHANGE_OUT)/views/opa_slice_$(1).lib: $(CHANGE_OUT)/stamps/view_$(1)
	@mkdir -p $(CHANGE_OUT)/logs
	@echo "make: opa_slice change $(1) view"
	@env $(CHANGE_ENV) FLOW_CORNER=$(1) $(CHANGE_OPENROAD) flow/change/views.tcl 2>&1 | tee $(CHANGE_OUT)/logs/view_$(1).log | $(PROGRESS)
	@test -s $$@ || { echo "make: opa_slice change $(1) view not written"; exit 1; }
endef
$(foreach corner,$(CHANGE_VIEW_CORNERS),$(eval $(call change_view_rule,$(corner))))
$(CHANGE_OUT)/views/opa_slice.lef: $(CHANGE_OUT)/views/opa_slice_slow.lib
	@test -f $@

# Netlist of the changed RTL, for the equivalence check
# The RTL, benches and flow scripts are copied, the change's patch (the
# description's name with .patch) is applied to the copy, and the copy is
# synthesized with the level's own script. Without a patch the copy is the
# frozen RTL, and so is its netlist. The design file of the change points
# the sign-off's RTL and bench checks at the copy.
CHANGE_DESIGN = $(if $(filter opa_slice,$(LEVEL)),designs/opa_slice.json,design.json)
CHANGE_SYNTH_SCRIPT = $(if $(filter opa_slice,$(LEVEL)),flow/yosys/synth.tcl,flow/top/synth.tcl)
CHANGE_SYNTH_NETLIST = $(if $(filter opa_slice,$(LEVEL)),synth.v,1_synth.v)

$(CHANGE_OUT)/stamps/synth: private STAMP_EXTRA := level $(LEVEL), patch $(wildcard $(CHANGE_PATCH))
$(CHANGE_OUT)/stamps/synth: $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv model/*.py) $(wildcard $(CHANGE_PATCH)) $(CHANGE_CONFIG) \
  designs/opa_slice.json design.json $(CHANGE_SYNTH_SCRIPT) flow/scripts/platform.tcl FORCE | change-arguments
	$(stamp)

$(CHANGE_OUT)/synth.v: $(CHANGE_OUT)/stamps/synth
	@mkdir -p $(CHANGE_OUT)/logs
	@rm -rf $(CHANGE_OUT)/source $(CHANGE_OUT)/synth
	@mkdir -p $(CHANGE_OUT)/source $(CHANGE_OUT)/synth
	@cp -r rtl tb model designs design.json flow $(CHANGE_OUT)/source/
	@if [ -f "$(CHANGE_PATCH)" ]; then \
	  echo "make: $(LEVEL) change applies $(CHANGE_PATCH) to the copy"; \
	  patch -p1 --no-backup-if-mismatch -d $(CHANGE_OUT)/source < $(CHANGE_PATCH); \
	else \
	  echo "make: $(LEVEL) change has no patch, the copy is the frozen RTL"; \
	fi
	@echo "make: $(LEVEL) change synthesis"
	@cd $(CHANGE_OUT)/source && env FLOW_CONFIG=$(CHANGE_CONFIG) FLOW_OUT=$(abspath $(CHANGE_OUT)/synth) FLOW_THREADS=$(THREADS) \
	  OPA_REVISION=$(CHANGE_REVISION) OPA_SLICE_VIEWS=$(abspath $(OPA_SLICE_VIEWS)) \
	  $(YOSYS) -q -l $(abspath $(CHANGE_OUT)/logs/synth.log) -c $(CHANGE_SYNTH_SCRIPT) 2>&1 | $(PROGRESS)
	@jq --arg copy "$(CHANGE_OUT)/source/" '.files |= map($$copy + .) | .inc |= map($$copy + .) | .bench.files |= map($$copy + .) | .bench.inc |= map($$copy + .) | .model |= (if . then $$copy + . else . end)' \
	  $(CHANGE_OUT)/source/$(CHANGE_DESIGN) > $(CHANGE_OUT)/design.json
	@cp $(CHANGE_OUT)/synth/$(CHANGE_SYNTH_NETLIST) $@

# Sign-off of the change, with its own configuration
CHANGE_SIGNOFF_THREADS ?= 6
change-signoff: $(CHANGE_OUT)/final.gds $(CHANGE_OUT)/synth.v
	signoff run signoff/$(LEVEL)_change.toml -j $(CHANGE_SIGNOFF_THREADS) $(CHANGE_SIGNOFF_RECORD) --out build/signoff/$(LEVEL)_change

clean-change:
	rm -rf $(CHANGE_OUT)

# The base check's planted faults: a base with one byte changed, a manifest
# without the level's database, a release without a manifest
.PHONY: check-change-base-faults
check-change-base-faults:
	@bash tests/cases/change_base/run.sh build/own_checks/change_base

ci: check-change-base-faults
