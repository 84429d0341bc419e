# Slice back-end checks

PYTHON ?= python3
SCAN_SIM_OUT ?= build/own_checks/scan_shift

.PHONY: check-scan-slice check-scan-slice-faults

# Shift a pattern through the chain of the routed slice's netlist
check-scan-slice: build/opa_slice/6_final.odb
	$(PYTHON) scripts/scan_shift_sim.py --netlist build/opa_slice/final.v --out $(SCAN_SIM_OUT)/slice

# Cut one SI in a copy of the netlist and expect the shift to fail
check-scan-slice-faults: build/opa_slice/6_final.odb
	@mkdir -p $(SCAN_SIM_OUT)/faults
	$(PYTHON) tests/cases/faults/scan_chain_cut.py build/opa_slice/final.v $(SCAN_SIM_OUT)/faults/si_cut.v
	@if $(PYTHON) scripts/scan_shift_sim.py --netlist $(SCAN_SIM_OUT)/faults/si_cut.v --out $(SCAN_SIM_OUT)/faults/si_cut \
	  > $(SCAN_SIM_OUT)/faults/si_cut.log 2>&1; then \
	  cat $(SCAN_SIM_OUT)/faults/si_cut.log; echo "scan faults: the cut chain passed"; exit 1; fi
	@grep -q 'scan_shift: broken chain' $(SCAN_SIM_OUT)/faults/si_cut.log || \
	  { cat $(SCAN_SIM_OUT)/faults/si_cut.log; echo "scan faults: the cut chain failed for another reason"; exit 1; }
	@grep '^scan_shift: ' $(SCAN_SIM_OUT)/faults/si_cut.log | tail -2
	@echo "scan faults: the cut chain fails as expected"
