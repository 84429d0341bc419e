#!/usr/bin/env bash
# Planted faults of the manifest comparison
set -u

out=${1:?}
mkdir -p "$out"
status=0
release=runs/handoff_manifest_1.2_base.txt

# Change one file's checksum, drop a database line, and expect each to fail
sed '0,/^opa_top\/opa_top.gds /s/^\(opa_top\/opa_top.gds [0-9]* \)./\1x/' $release > "$out/one_file.txt"
grep -v '^# database opa_top ' $release > "$out/no_database.txt"
for fault in one_file no_database; do
  if python3 scripts/compare_manifests.py --manifest "$out/$fault.txt" --release $release > "$out/$fault.log" 2>&1; then
    cat "$out/$fault.log"; echo "manifest faults: $fault passed"; status=1
  elif grep -q "^compare_manifests: FAIL, 1 differences" "$out/$fault.log"; then
    grep "differs" "$out/$fault.log"; echo "manifest faults: $fault fails as expected"
  else
    cat "$out/$fault.log"; echo "manifest faults: $fault failed for another reason"; status=1
  fi
done

# The release's manifest against itself passes
python3 scripts/compare_manifests.py --manifest $release --release $release > "$out/same.log" 2>&1 \
  || { cat "$out/same.log"; echo "manifest faults: the release's own manifest failed"; status=1; }
exit $status
