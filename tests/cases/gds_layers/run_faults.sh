#!/usr/bin/env bash
# Planted faults of the layer comparison
set -u

out=${GDS_LAYERS_OUT:?}
old=${GDS_LAYERS_OLD:?}
new=${GDS_LAYERS_NEW:?}
mkdir -p "$out"
status=0

# Plant each fault in the new stream and expect the comparison to fail for it
for fault in active_shape moved_cell slice_shape; do
  case $fault in
    active_shape) expect="differs on 11/0 Active drawing, which is not a metal or via layer" ;;
    moved_cell) expect="places other cells or places them elsewhere" ;;
    slice_shape) expect="cell opa_slice differs on 40/0 M4 drawing" ;;
  esac
  echo "gds_layers faults: $fault"
  if ! "$PYTHON_EXE" tests/cases/gds_layers/plant_fault.py --gds "$new" --fault $fault --out "$out/$fault.gds"; then
    echo "gds_layers faults: could not plant $fault"; status=1; continue
  fi
  if "$PYTHON_EXE" scripts/gds_layers.py --old "$old" --new "$out/$fault.gds" --out "$out/$fault" > "$out/$fault.log" 2>&1; then
    cat "$out/$fault.log"; echo "gds_layers faults: $fault passed"; status=1
  elif grep -qF "$expect" "$out/$fault.log"; then
    grep -F "$expect" "$out/$fault.log"
    echo "gds_layers faults: $fault fails as expected"
  else
    cat "$out/$fault.log"; echo "gds_layers faults: $fault failed for another reason"; status=1
  fi
  rm -f "$out/$fault.gds"
done
exit $status
