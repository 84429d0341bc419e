# Clock distribution of the top

PYTHON ?= python3
CLOCK_CHECK_OPENROAD ?= openroad -no_init -no_splash -threads 2 -exit
CLOCK_CHECK_DB ?= build/opa_top/final.odb
CLOCK_CHECK_SPEF ?= build/opa_top/final.spef
CLOCK_CHECK_VIEWS ?= $(or $(OPA_SLICE_VIEWS),build/opa_slice/views)
CLOCK_CHECK_OUT ?= build/own_checks/clock_distribution
CLOCK_CHECK_INPUTS := $(CLOCK_CHECK_DB) $(CLOCK_CHECK_SPEF) $(CLOCK_CHECK_VIEWS)/opa_slice_slow.lib $(CLOCK_CHECK_VIEWS)/opa_slice_fast.lib

# Design targets in ps
CLOCK_SKEW_TOP_PS ?= 39
CLOCK_SLEW_PS ?= 33
CLOCK_SLICE_PIN_SPREAD_PS ?= 15
CLOCK_BALANCE_PS ?= 20
CLOCK_EARLIEST_PS ?= 20
CLOCK_TARGETS = --skew-top-ps $(CLOCK_SKEW_TOP_PS) --slew-ps $(CLOCK_SLEW_PS) \
  --slice-pin-spread-ps $(CLOCK_SLICE_PIN_SPREAD_PS) --balance-ps $(CLOCK_BALANCE_PS) --earliest-ps $(CLOCK_EARLIEST_PS)

# Planted faults
CLOCK_FAULT_OUT ?= $(CLOCK_CHECK_OUT)/faults
CLOCK_FAULT_SLICE ?= u_slice_6
CLOCK_FAULT_CELL ?= BUFx2_ASAP7_75t_R

CLOCK_PROGRESS := awk '/^(clock_distribution|plant_fault): |^\[(WARNING|ERROR)|^Error/ { print; fflush() }'

# Session of one corner: $(call clock_session,CORNER,DB,SPEF,VIEWS,OUT)
clock_session = env CLOCK_CHECK_CORNER=$(1) CLOCK_CHECK_DB=$(2) CLOCK_CHECK_SPEF=$(3) CLOCK_CHECK_VIEWS=$(4) \
  CLOCK_CHECK_OUT=$(5) $(CLOCK_CHECK_OPENROAD) scripts/clock_distribution.tcl

# Whole check, one session per corner, then the judgement:
# $(call clock_distribution,DB,SPEF,VIEWS,OUT)
clock_distribution = mkdir -p $(4) && rm -f $(4)/summary.txt && \
  for corner in slow fast; do \
    $(call clock_session,$$corner,$(1),$(2),$(3),$(4)) 2>&1 | tee $(4)/$$corner.log | $(CLOCK_PROGRESS) || exit 1; \
  done && \
  $(PYTHON) scripts/clock_distribution.py --out $(4) $(CLOCK_TARGETS)

.PHONY: check-clock-distribution check-clock-distribution-faults

check-clock-distribution: $(CLOCK_CHECK_INPUTS)
	@$(call clock_distribution,$(CLOCK_CHECK_DB),$(CLOCK_CHECK_SPEF),$(CLOCK_CHECK_VIEWS),$(CLOCK_CHECK_OUT))

# Run the check on three bad inputs and expect each to fail for its reason
# The weak buffer ahead of one slice pin must show as that pin's slew at SS.
# The SPEF without that pin's net and the view without a clock tree arc are
# caught in the first corner's session.
check-clock-distribution-faults: $(CLOCK_CHECK_INPUTS)
	@mkdir -p $(CLOCK_FAULT_OUT)
	@env CLOCK_FAULT_SOURCE_DB=$(CLOCK_CHECK_DB) CLOCK_FAULT_DB=$(CLOCK_FAULT_OUT)/weak_leaf.odb \
	  CLOCK_FAULT_SLICE=$(CLOCK_FAULT_SLICE) CLOCK_FAULT_CELL=$(CLOCK_FAULT_CELL) \
	  $(CLOCK_CHECK_OPENROAD) tests/cases/clock_distribution/plant_fault.tcl 2>&1 \
	  | tee $(CLOCK_FAULT_OUT)/plant_fault.log | $(CLOCK_PROGRESS)
	@echo "clock_distribution faults: weak_leaf is timed with $(CLOCK_CHECK_SPEF) unchanged, which still covers every net"
	@log=$(CLOCK_FAULT_OUT)/weak_leaf.log; \
	if ( $(call clock_distribution,$(CLOCK_FAULT_OUT)/weak_leaf.odb,$(CLOCK_CHECK_SPEF),$(CLOCK_CHECK_VIEWS),$(CLOCK_FAULT_OUT)/weak_leaf) ) > $$log 2>&1; then \
	  cat $$log; echo "clock_distribution faults: weak_leaf passed"; exit 1; fi; \
	grep -E '^clock_distribution: slow slew [0-9.]+ ps at $(CLOCK_FAULT_SLICE)/core_clk \(target [0-9.]+\) miss$$' $$log \
	  && grep -Eq '^clock_distribution: FAIL, [0-9]+ of ' $$log \
	  || { cat $$log; echo "clock_distribution faults: weak_leaf failed for another reason"; exit 1; }; \
	echo "clock_distribution faults: weak_leaf fails as expected"

	@net=$$(cat $(CLOCK_FAULT_OUT)/weak_leaf.net); \
	awk -v net="$$net" ' \
	  !mapped && $$2 == net && $$1 ~ /^\*[0-9]+$$/ { mapped = $$1 } \
	  $$1 == "*D_NET" && ($$2 == mapped || $$2 == net) { skip = 1; dropped++ } \
	  !skip { print } \
	  skip && $$1 == "*END" { skip = 0 } \
	  END { if (dropped != 1) exit 1 }' $(CLOCK_CHECK_SPEF) > $(CLOCK_FAULT_OUT)/no_slice_net.spef; \
	log=$(CLOCK_FAULT_OUT)/no_slice_net.log; \
	if $(call clock_session,slow,$(CLOCK_CHECK_DB),$(CLOCK_FAULT_OUT)/no_slice_net.spef,$(CLOCK_CHECK_VIEWS),$(CLOCK_FAULT_OUT)/no_slice_net) > $$log 2>&1; then \
	  cat $$log; echo "clock_distribution faults: no_slice_net passed"; exit 1; fi; \
	grep '^clock_distribution: slow error: .* clock nets lack parasitics' $$log | grep -F " $$net (driver" \
	  || { cat $$log; echo "clock_distribution faults: no_slice_net failed for another reason"; exit 1; }; \
	echo "clock_distribution faults: no_slice_net fails as expected"

	@mkdir -p $(CLOCK_FAULT_OUT)/views
	@cp $(CLOCK_CHECK_VIEWS)/opa_slice_fast.lib $(CLOCK_FAULT_OUT)/views/
	@sed '/max_clock_tree_path/,/values/ s/values("[-0-9.]*")/values("")/' $(CLOCK_CHECK_VIEWS)/opa_slice_slow.lib \
	  > $(CLOCK_FAULT_OUT)/views/opa_slice_slow.lib
	@grep -q 'values("")' $(CLOCK_FAULT_OUT)/views/opa_slice_slow.lib
	@log=$(CLOCK_FAULT_OUT)/no_tree_arc.log; \
	if $(call clock_session,slow,$(CLOCK_CHECK_DB),$(CLOCK_CHECK_SPEF),$(CLOCK_FAULT_OUT)/views,$(CLOCK_FAULT_OUT)/no_tree_arc) > $$log 2>&1; then \
	  cat $$log; echo "clock_distribution faults: no_tree_arc passed"; exit 1; fi; \
	grep '^clock_distribution: slow error: .* max_clock_tree_path of pin core_clk has no readable cell_rise value' $$log \
	  || { cat $$log; echo "clock_distribution faults: no_tree_arc failed for another reason"; exit 1; }; \
	echo "clock_distribution faults: no_tree_arc fails as expected"

# North legs into the slices
# Each leg from a distribution register to a slice's north input must fit the
# slice's 450 ps input budget (signoff/opa_slice.toml). The fault target runs
# the same check against a 200 ps budget, which the reset legs cannot meet.
NORTH_LEGS_BUDGET_PS ?= 450
NORTH_LEGS_PORTS := core_rst_n seq_* acc_req_*
NORTH_LEGS_OUT ?= build/own_checks/north_legs
north_legs = env NORTH_LEGS_DB=$(CLOCK_CHECK_DB) NORTH_LEGS_SPEF=$(CLOCK_CHECK_SPEF) \
  NORTH_LEGS_VIEW=$(CLOCK_CHECK_VIEWS)/opa_slice_slow.lib NORTH_LEGS_BUDGET_PS=$(1) \
  NORTH_LEGS_PORTS="$(NORTH_LEGS_PORTS)" NORTH_LEGS_OUT=$(2) $(CLOCK_CHECK_OPENROAD) scripts/north_legs.tcl

.PHONY: check-north-legs check-north-legs-faults
check-north-legs: $(CLOCK_CHECK_INPUTS)
	@$(call north_legs,$(NORTH_LEGS_BUDGET_PS),$(NORTH_LEGS_OUT)) 2>&1 | tee $(NORTH_LEGS_OUT).log | grep '^north_legs: '

check-north-legs-faults: $(CLOCK_CHECK_INPUTS)
	@mkdir -p $(NORTH_LEGS_OUT)
	@if $(call north_legs,200,$(NORTH_LEGS_OUT)/tight) > $(NORTH_LEGS_OUT)/tight.log 2>&1; then \
	  cat $(NORTH_LEGS_OUT)/tight.log; echo "north_legs faults: a 200 ps budget passed"; exit 1; fi
	@grep -q '^north_legs: FAIL$$' $(NORTH_LEGS_OUT)/tight.log || \
	  { cat $(NORTH_LEGS_OUT)/tight.log; echo "north_legs faults: a 200 ps budget failed for another reason"; exit 1; }
	@grep '^north_legs: [0-9]' $(NORTH_LEGS_OUT)/tight.log
	@echo "north_legs faults: a 200 ps budget fails as expected"
