# Slice supply drop across the top grid

PYTHON ?= python3
OPENROAD ?= openroad -no_init -no_splash -threads 4 -exit
IR_SLICES_DB ?= build/opa_top/final.odb
IR_SLICES_LEF ?= $(OPA_SLICE_VIEWS)/opa_slice.lef
IR_SLICES_OUT ?= build/own_checks/ir_slices
IR_SLICES_FAULT_SLICE ?= u_slice_5

IR_SLICES_DUMP := $(IR_SLICES_OUT)/supply.txt
IR_SLICES_FAULTS := $(IR_SLICES_OUT)/faults

.PHONY: check-ir-slices check-ir-slices-faults

# Dump the M5 to M7 supply shapes and the slice placements
# Each target dumps afresh, because a prerequisite on the database would let
# make rebuild the whole top whenever a flow input has changed.
define ir_slices_dump
	@mkdir -p $(IR_SLICES_OUT)
	@test -f $(IR_SLICES_DB) || { echo "ir_slices: no database $(IR_SLICES_DB)"; exit 1; }
	@test -f $(IR_SLICES_LEF) || { echo "ir_slices: no slice LEF $(IR_SLICES_LEF)"; exit 1; }
	rm -f $(IR_SLICES_DUMP)
	IR_SLICES_DB=$(IR_SLICES_DB) IR_SLICES_LEF=$(IR_SLICES_LEF) IR_SLICES_DUMP=$(IR_SLICES_DUMP) \
	  $(OPENROAD) scripts/ir_slices.tcl 2>&1 | grep -v '^\[INFO ODB'
endef

check-ir-slices:
	$(ir_slices_dump)
	$(PYTHON) scripts/ir_slices.py --dump $(IR_SLICES_DUMP) --lef $(IR_SLICES_LEF) --out $(IR_SLICES_OUT)

# Run the check on two bad inputs and expect each to fail on the limit
# The first keeps, on each net, only the row of V5 vias nearest the middle of
# one slice, which carries that slice's whole current along its M5 pins. The
# second takes every slice at ten times its power.
check-ir-slices-faults:
	$(ir_slices_dump)
	@mkdir -p $(IR_SLICES_FAULTS)
	awk -v slice=$(IR_SLICES_FAULT_SLICE) ' \
	  $$1 == "inst" && $$2 == slice { left = $$7; bottom = $$8; right = $$9; top = $$10; middle = (bottom + top) / 2 } \
	  NR == FNR && $$1 == "via" && $$3 == "M5" && $$7 >= left && $$9 <= right && $$8 >= bottom && $$10 <= top { \
	    distance = ($$8 + $$10) / 2 - middle; if (distance < 0) distance = -distance; \
	    if (!($$2 in nearest) || distance < nearest[$$2]) nearest[$$2] = distance } \
	  NR == FNR { next } \
	  $$1 == "via" && $$3 == "M5" && $$7 >= left && $$9 <= right && $$8 >= bottom && $$10 <= top { \
	    distance = ($$8 + $$10) / 2 - middle; if (distance < 0) distance = -distance; \
	    if (distance > nearest[$$2]) { removed++; next } } \
	  { print } \
	  END { if (removed == 0) exit 1; print removed " V5 vias removed" > "/dev/stderr" }' \
	  $(IR_SLICES_DUMP) $(IR_SLICES_DUMP) > $(IR_SLICES_FAULTS)/one_row.txt
	sed 's/^macro_mw\.opa_slice = .*/macro_mw.opa_slice = 240.0/' signoff/opa_top.toml > $(IR_SLICES_FAULTS)/tenfold.toml
	@grep -q '^macro_mw.opa_slice = 240.0' $(IR_SLICES_FAULTS)/tenfold.toml
	@for fault in one_row tenfold; do \
	  dump=$(IR_SLICES_DUMP); config=signoff/opa_top.toml; \
	  if [ $$fault = one_row ]; then dump=$(IR_SLICES_FAULTS)/one_row.txt; else config=$(IR_SLICES_FAULTS)/tenfold.toml; fi; \
	  log=$(IR_SLICES_FAULTS)/$$fault.log; \
	  if $(PYTHON) scripts/ir_slices.py --dump $$dump --lef $(IR_SLICES_LEF) --config $$config \
	    --out $(IR_SLICES_FAULTS)/$$fault > $$log 2>&1; then \
	    cat $$log; echo "ir_slices faults: $$fault passed"; exit 1; fi; \
	  grep -q 'over the limit' $$log || { cat $$log; echo "ir_slices faults: $$fault failed for another reason"; exit 1; }; \
	  grep '^ir_slices: worst: ' $$log; \
	  echo "ir_slices faults: $$fault fails as expected"; \
	done
