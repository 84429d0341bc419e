#!/usr/bin/env bash
# Second revision check faults

set -u

out=${REV2_OUT:-build/own_checks/rev2}/faults
python=${PYTHON:-python3}
base_db=${REV2_BASE_DB:-build/opa_top/2_floorplan.odb}
rev2_db=${REV2_DB:-build/opa_top_rev2/2_floorplan.odb}
base_gds=${REV2_BASE_GDS:-build/opa_top/final.gds}
slice_gds=${REV2_SLICE_GDS:-build/opa_slice/final.gds}
cases=tests/cases/rev2
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# Run the check and keep its log
run_check() {
  local log=$1
  shift
  "$python" scripts/check_rev2.py "$@" >"$log" 2>&1
}

# Expect an item the same on the clean inputs and different with the fault
judge() {
  local item=$1 fault_status=$2 clean_log=$3 fault_log=$4
  if ! grep -F "check_rev2: $item" "$clean_log" | grep -q ' same$'; then
    echo "  FAIL $item is not the same on the clean inputs, so the fault cannot show, see $clean_log"
    failed=$((failed + 1))
  elif [ "$fault_status" -eq 0 ]; then
    echo "  FAIL the check passed with the fault, see $fault_log"
    failed=$((failed + 1))
  elif ! tail -1 "$fault_log" | grep -q '^check_rev2: FAIL$'; then
    echo "  FAIL the check ended without a FAIL line, see $fault_log"
    failed=$((failed + 1))
  elif ! grep -F "check_rev2: $item" "$fault_log" | grep -q ' DIFFERS$'; then
    echo "  FAIL the check failed, but not on $item, see $fault_log"
    failed=$((failed + 1))
  else
    echo "  PASS $(grep -F "check_rev2: $item" "$fault_log" | head -1)"
    passed=$((passed + 1))
  fi
}

# South pin moved by one track in a copy of the second revision's database
echo "faults: pin_south_moved, planting $cases/pin_south_moved.tcl in a copy of $rev2_db"
moved_db=$out/rev2_pin_moved.odb
if FAULT_IN=$rev2_db FAULT_OUT=$moved_db openroad -no_init -no_splash -threads 2 -exit \
  "$cases/pin_south_moved.tcl" >"$moved_db.plant.log" 2>&1 && [ -f "$moved_db" ]; then
  grep '^fault:' "$moved_db.plant.log" | sed 's/^/  /'
  run_check "$out/pin_clean.log" --base-db "$base_db" --rev2-db "$rev2_db" --out "$out/pin_clean"
  run_check "$out/pin_fault.log" --base-db "$base_db" --rev2-db "$moved_db" --out "$out/pin_fault"
  judge "pin drv_valid[3] south" $? "$out/pin_clean.log" "$out/pin_fault.log"
else
  echo "  FAIL could not plant the fault, see $moved_db.plant.log"
  failed=$((failed + 1))
fi

# Slice polygon moved in a copy of the base GDS, given as the second revision's
echo "faults: gds_slice_shape_moved, planting $cases/gds_slice_shape_moved.py in a copy of $base_gds"
moved_gds=$out/opa_top_slice_moved.gds
if "$python" "$cases/gds_slice_shape_moved.py" "$base_gds" "$moved_gds" >"$moved_gds.plant.log" 2>&1; then
  grep '^fault:' "$moved_gds.plant.log" | sed 's/^/  /'
  run_check "$out/gds_clean.log" --base-db "$base_db" --rev2-db "$rev2_db" \
    --base-gds "$base_gds" --rev2-gds "$base_gds" --slice-gds "$slice_gds" --out "$out/gds_clean"
  run_check "$out/gds_fault.log" --base-db "$base_db" --rev2-db "$rev2_db" \
    --base-gds "$base_gds" --rev2-gds "$moved_gds" --slice-gds "$slice_gds" --out "$out/gds_fault"
  judge "GDS cell opa_slice, base against second revision" $? "$out/gds_clean.log" "$out/gds_fault.log"
else
  echo "  FAIL could not plant the fault, see $moved_gds.plant.log"
  failed=$((failed + 1))
fi

echo "faults: $passed caught, $failed not"
if [ "$failed" -eq 0 ] && [ "$passed" -eq 2 ]; then
  echo "faults: PASS"
else
  echo "faults: FAIL"
  exit 1
fi
