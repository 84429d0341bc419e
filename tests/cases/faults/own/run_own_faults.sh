#!/usr/bin/env bash
# Own check faults

set -u

out=${OWN_CHECK_OUT:-build/own_checks}/faults
python=${PYTHON:-python3}
top_db=${OWN_CHECK_TOP_DB:-build/opa_top/3_place.odb}
slice_db=${OWN_CHECK_SLICE_DB:-build/opa_slice/3_place.odb}
faults=tests/cases/faults/own
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# Run a check that must fail, and expect its message in the log
expect_failure() {
  local name=$1 expect=$2 log=$out/$1.log
  shift 2
  echo "faults: $name, expecting '$expect'"
  if "$@" >"$log" 2>&1; then
    echo "  FAIL the check passed, see $log"
    failed=$((failed + 1))
  elif ! tail -1 "$log" | grep -q ': FAIL$'; then
    echo "  FAIL the check ended without a FAIL line, see $log"
    failed=$((failed + 1))
  elif grep -qF "$expect" "$log"; then
    echo "  PASS $(grep -F "$expect" "$log" | head -1)"
    passed=$((passed + 1))
  else
    echo "  FAIL the check failed otherwise, see $log"
    failed=$((failed + 1))
  fi
}

# Plant a database fault in a copy of the slice
plant() {
  local script=$1 damaged=$2
  if ! FAULT_IN=$slice_db FAULT_OUT=$damaged openroad -no_init -no_splash -exit "$script" >"$damaged.plant.log" 2>&1 ||
    [ ! -f "$damaged" ]; then
    echo "  FAIL could not plant $script, see $damaged.plant.log"
    failed=$((failed + 1))
    return 1
  fi
  grep '^fault:' "$damaged.plant.log" | sed 's/^/  /'
}

# Reset simulation with drv_valid left out of the mapper's reset
echo "faults: patching a copy of rtl/ with $faults/reset_sim_drv_valid_unreset.patch"
mkdir -p "$out/reset_sim"
cp -r rtl "$out/reset_sim/"
if patch -s -p1 -d "$out/reset_sim" <"$faults/reset_sim_drv_valid_unreset.patch"; then
  expect_failure reset_sim "ERROR drv_valid = " \
    "$python" scripts/reset_sim.py --root "$out/reset_sim" --out "$out/reset_sim/sim"
else
  echo "  FAIL the patch does not apply"
  failed=$((failed + 1))
fi

# Cell count with one SRAM gone from the slice
if plant "$faults/cell_count_sram_removed.tcl" "$out/opa_slice_sram_removed.odb"; then
  expect_failure cell_count "16 SRAMs, 24 planned" \
    "$python" scripts/count_cells.py --top "$top_db" --slice "$out/opa_slice_sram_removed.odb"
fi

# SLVT share with cells swapped beyond the limit
if plant "$faults/vt_share_slvt_swapped.tcl" "$out/opa_slice_slvt_swapped.odb"; then
  expect_failure vt_share "SLVT share over 32%: opa_slice at 40.0%" \
    "$python" scripts/vt_share.py --top "$top_db" --slice "$out/opa_slice_slvt_swapped.odb"
fi

# Flat timing with parasitics that do not exist
expect_failure flat_timing "missing parasitics $out/no_such_parasitics/opa_top_slow.spef" \
  "$python" scripts/flat_timing.py --top-db "$top_db" --slice-db "$slice_db" \
  --top-spef "$out/no_such_parasitics/opa_top_{corner}.spef" \
  --slice-spef "$out/no_such_parasitics/opa_slice_{corner}.spef" \
  --modes func --corners slow --out "$out/flat_timing"

echo "faults: $passed passed, $failed failed"
if [ "$failed" -eq 0 ] && [ "$passed" -eq 4 ]; then
  echo "faults: PASS"
else
  echo "faults: FAIL"
  exit 1
fi
