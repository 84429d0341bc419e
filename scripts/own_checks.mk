# Reset simulation, cell count, SLVT share and flat timing

PYTHON ?= python3
OWN_CHECK_OUT ?= build/own_checks

# Databases counted, later the routed ones
OWN_CHECK_TOP_DB ?= build/opa_top/3_place.odb
OWN_CHECK_SLICE_DB ?= build/opa_slice/3_place.odb

# Gate-level netlists of the reset simulation, top first; empty for the RTL
RESET_SIM_NETLISTS ?=

# Final netlists and parasitics that the sign-off runs write
FLAT_TIMING_TOP_NETLIST ?= build/signoff/opa_top/layout/final.v
FLAT_TIMING_SLICE_NETLIST ?= build/signoff/opa_slice/layout/final.v
FLAT_TIMING_TOP_SPEF ?= build/signoff/opa_top/parasitics/{signoff_corner}.spef
FLAT_TIMING_SLICE_SPEF ?= build/signoff/opa_slice/parasitics/{signoff_corner}.spef

.PHONY: check-reset-sim check-cell-count check-vt-share check-flat-timing check-flat-timing-placed check-own-faults

check-reset-sim:
	$(PYTHON) scripts/reset_sim.py --out $(OWN_CHECK_OUT)/reset_sim $(foreach netlist,$(RESET_SIM_NETLISTS),--netlist $(netlist))

check-cell-count: $(OWN_CHECK_TOP_DB) $(OWN_CHECK_SLICE_DB)
	$(PYTHON) scripts/count_cells.py --top $(OWN_CHECK_TOP_DB) --slice $(OWN_CHECK_SLICE_DB)

check-vt-share: $(OWN_CHECK_TOP_DB) $(OWN_CHECK_SLICE_DB)
	$(PYTHON) scripts/vt_share.py --top $(OWN_CHECK_TOP_DB) --slice $(OWN_CHECK_SLICE_DB)

check-flat-timing:
	$(PYTHON) scripts/flat_timing.py --top-netlist $(FLAT_TIMING_TOP_NETLIST) --slice-netlist $(FLAT_TIMING_SLICE_NETLIST) \
	  --top-spef '$(FLAT_TIMING_TOP_SPEF)' --slice-spef '$(FLAT_TIMING_SLICE_SPEF)' --out $(OWN_CHECK_OUT)/flat_timing

# Time the placed levels flat, with parasitics estimated from the placement
# and ideal clocks. This tries the mechanics before routing and is no sign-off.
check-flat-timing-placed: $(OWN_CHECK_TOP_DB) $(OWN_CHECK_SLICE_DB)
	$(PYTHON) scripts/flat_timing.py --top-db $(OWN_CHECK_TOP_DB) --slice-db $(OWN_CHECK_SLICE_DB) \
	  --estimate-parasitics --ideal-clocks --out $(OWN_CHECK_OUT)/flat_timing_placed

# Run each check on its bad input and expect it to fail with its message
check-own-faults: $(OWN_CHECK_TOP_DB) $(OWN_CHECK_SLICE_DB)
	OWN_CHECK_OUT=$(OWN_CHECK_OUT) OWN_CHECK_TOP_DB=$(OWN_CHECK_TOP_DB) OWN_CHECK_SLICE_DB=$(OWN_CHECK_SLICE_DB) \
	  PYTHON=$(PYTHON) bash tests/cases/faults/own/run_own_faults.sh

# Own checks that need no routed layout run in CI
ci: check-reset-sim check-cell-count check-vt-share check-own-faults
