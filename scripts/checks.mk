# Constraint, sign-off and floorplan checks

SIGNOFF ?= signoff
PYTHON ?= python3
CHECK_OUT ?= build/checks
SIGNOFF_JOBS ?= 4

# Databases that the flow leaves for the checks
SLICE_FLOORPLAN_DB ?= build/opa_slice/2_floorplan.odb
SLICE_PLACED_DB ?= build/opa_slice/3_place.odb
TOP_FLOORPLAN_DB ?= build/opa_top/2_floorplan.odb
TOP_EARLY_INPUT ?= build/opa_top/1_synth.v

# Slice views that the top's configuration names at every corner
SLICE_VIEWS ?= $(addprefix build/opa_slice/views/,opa_slice.lef opa_slice_slow.lib opa_slice_typical.lib opa_slice_fast.lib)

# Checks of the RTL and testbench at each level
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: check-signoff-function check-signoff-function-slice check-signoff-function-top
.PHONY: check-early check-floorplan check-floorplan-faults check-model

# Run the two levels apart, so that make -j can overlap their simulator builds
check-signoff-function: check-signoff-function-slice check-signoff-function-top

check-signoff-function-slice:
	$(SIGNOFF) run signoff/opa_slice.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(CHECK_OUT)/opa_slice.function

check-signoff-function-top:
	$(SIGNOFF) run signoff/opa_top.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(CHECK_OUT)/opa_top.function

check-early: $(SLICE_PLACED_DB) $(SLICE_VIEWS) $(TOP_EARLY_INPUT)
	$(SIGNOFF) run signoff/opa_slice.toml --early $(SLICE_PLACED_DB) -j $(SIGNOFF_JOBS) --out $(CHECK_OUT)/opa_slice.early
	$(SIGNOFF) run signoff/opa_top.toml --early $(TOP_EARLY_INPUT) -j $(SIGNOFF_JOBS) --out $(CHECK_OUT)/opa_top.early

check-floorplan: $(SLICE_FLOORPLAN_DB) $(SLICE_PLACED_DB) $(TOP_FLOORPLAN_DB)
	$(PYTHON) scripts/check_floorplan.py slice --config flow/opa_slice.cfg.tcl \
	  --floorplan $(SLICE_FLOORPLAN_DB) --placed $(SLICE_PLACED_DB)
	$(PYTHON) scripts/check_floorplan.py top --config flow/opa_top.cfg.tcl \
	  --floorplan $(TOP_FLOORPLAN_DB)

# Plant each fault and expect the floorplan check to fail with its message
check-floorplan-faults: $(SLICE_FLOORPLAN_DB) $(SLICE_PLACED_DB) $(TOP_FLOORPLAN_DB)
	CHECK_OUT=$(CHECK_OUT) SLICE_FLOORPLAN_DB=$(SLICE_FLOORPLAN_DB) SLICE_PLACED_DB=$(SLICE_PLACED_DB) \
	  TOP_FLOORPLAN_DB=$(TOP_FLOORPLAN_DB) PYTHON=$(PYTHON) bash tests/cases/faults/run_floorplan_faults.sh

check-model:
	$(PYTHON) model/test_opa_model.py

# Checks that CI runs beside the flow through global placement
ci: check-signoff-function check-early check-floorplan check-floorplan-faults check-model
