#!/usr/bin/env bash
# Floorplan check faults

set -u

out=${CHECK_OUT:-build/checks}/faults
python=${PYTHON:-python3}
mkdir -p "$out"
passed=0
failed=0

# Database, settings and check log of a clean level
inputs() {
  case $1 in
    slice) echo "${SLICE_FLOORPLAN_DB:-build/opa_slice/2_floorplan.odb} ${SLICE_PLACED_DB:-build/opa_slice/3_place.odb}" ;;
    top) echo "${TOP_FLOORPLAN_DB:-build/opa_top/2_floorplan.odb} -" ;;
  esac
}

run_check() {
  local level=$1 config=$2 floorplan=$3 placed=$4 log=$5
  local placed_args=()
  if [ "$placed" != "-" ]; then
    placed_args=(--placed "$placed")
  fi
  $python scripts/check_floorplan.py "$level" --config "$config" --floorplan "$floorplan" "${placed_args[@]}" >"$log" 2>&1
}

# Run each level clean first, so that a fault counts only where it turns a passing item into a failing one
for level in slice top; do
  read -r floorplan placed <<<"$(inputs $level)"
  echo "faults: clean $level check"
  run_check "$level" "flow/opa_$level.cfg.tcl" "$floorplan" "$placed" "$out/clean_$level.log"
  grep -E '^(PASS|FAIL) ' "$out/clean_$level.log" | sed 's/^/  /'
done

for fault in tests/cases/faults/floorplan_*.tcl; do
  name=$(basename "$fault" .tcl)
  level=$(sed -n 's/^# level: //p' "$fault")
  damages=$(sed -n 's/^# damages: //p' "$fault")
  expect=$(sed -n 's/^# expect: //p' "$fault")
  read -r floorplan placed <<<"$(inputs "$level")"
  config=flow/opa_$level.cfg.tcl
  log=$out/$name.log
  echo "faults: $name ($level $damages), expecting '$expect'"

  # Plant the fault in a copy of the input it damages
  case $damages in
    config)
      config=$fault
      ;;
    floorplan | placed)
      source_db=$floorplan
      if [ "$damages" = placed ]; then
        source_db=$placed
      fi
      damaged=$out/$name.odb
      if ! FAULT_IN=$source_db FAULT_OUT=$damaged openroad -no_init -no_splash -exit "$fault" >"$out/$name.plant.log" 2>&1; then
        echo "  FAIL could not plant the fault, see $out/$name.plant.log"
        failed=$((failed + 1))
        continue
      fi
      if [ "$damages" = placed ]; then
        placed=$damaged
      else
        floorplan=$damaged
      fi
      ;;
    *)
      echo "  FAIL no '# damages:' line"
      failed=$((failed + 1))
      continue
      ;;
  esac

  # Expect the named item to pass clean and fail here
  item=${expect#FAIL }
  if ! grep -qF "PASS $item:" "$out/clean_$level.log"; then
    echo "  FAIL '$item' does not pass on the clean $level"
    failed=$((failed + 1))
    continue
  fi
  if run_check "$level" "$config" "$floorplan" "$placed" "$log"; then
    echo "  FAIL the check passed"
    failed=$((failed + 1))
  elif grep -qF "$expect:" "$log"; then
    echo "  PASS $(grep -F "$expect:" "$log" | head -1)"
    passed=$((passed + 1))
  else
    echo "  FAIL the check failed otherwise, see $log"
    failed=$((failed + 1))
  fi
done

echo "faults: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
