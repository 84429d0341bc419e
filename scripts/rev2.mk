# Second revision against the base

REV2_OUT ?= build/own_checks/rev2
REV2_CHECK := python3 scripts/check_rev2.py

.PHONY: check-rev2 check-rev2-floorplan check-rev2-faults

check-rev2: build/opa_top/final.odb build/opa_top_rev2/final.odb build/opa_top/final.gds build/opa_top_rev2/final.gds \
  build/opa_slice/final.gds
	$(REV2_CHECK) --base-db build/opa_top/final.odb --rev2-db build/opa_top_rev2/final.odb \
	  --base-gds build/opa_top/final.gds --rev2-gds build/opa_top_rev2/final.gds --slice-gds build/opa_slice/final.gds \
	  --out $(REV2_OUT)/routed

# The floorplans carry no layout, so only check-rev2 compares the slices' GDS
check-rev2-floorplan: build/opa_top/2_floorplan.odb build/opa_top_rev2/2_floorplan.odb
	@echo "check-rev2-floorplan: slices and pins only, the GDS comparison is not run here"
	$(REV2_CHECK) --base-db build/opa_top/2_floorplan.odb --rev2-db build/opa_top_rev2/2_floorplan.odb \
	  --out $(REV2_OUT)/floorplan

# Move a south pin and a slice polygon, and expect the check to fail on each
check-rev2-faults: build/opa_top/2_floorplan.odb build/opa_top_rev2/2_floorplan.odb build/opa_top/final.gds \
  build/opa_slice/final.gds
	REV2_OUT=$(REV2_OUT) REV2_BASE_DB=build/opa_top/2_floorplan.odb REV2_DB=build/opa_top_rev2/2_floorplan.odb \
	  REV2_BASE_GDS=build/opa_top/final.gds REV2_SLICE_GDS=build/opa_slice/final.gds PYTHON=python3 \
	  bash tests/cases/rev2/run_rev2_faults.sh

ci: check-rev2-floorplan

# Read the second revision's configuration and compare its limits with the lock
# The design check goes along, since a run that judges nothing fails where
# the lock cannot be compared.
.PHONY: check-rev2-lock
check-rev2-lock:
	signoff run signoff/opa_top_rev2.toml --only lock,design --out $(REV2_OUT)/signoff_lock

ci: check-rev2-lock
