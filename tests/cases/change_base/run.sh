#!/usr/bin/env bash
# Planted faults of the change stage's base check (scripts/change_base_check.py)
#
# Writes a stand-in database, GDS and release manifest, then expects the
# check to pass on the matching base and to stop, naming the file, on a base
# whose database or GDS differs by one byte; and to stop on a manifest
# without the level's database line, on a release without a manifest and on
# a release name that is not of the form 1.2.
set -u -o pipefail
out=${1:?usage: run.sh OUT}
rm -rf "$out"; mkdir -p "$out/runs"
printf 'stand-in database\n' > "$out/final.odb"
printf 'stand-in layout\n' > "$out/final.gds"
sum() { sha256sum "$1" | cut -d' ' -f1; }
size() { stat -c %s "$1"; }
{
  echo "# Hand-off set base, commit 000000000000"
  echo "# database opa_top build/opa_top/final.odb $(size "$out/final.odb") $(sum "$out/final.odb")"
  echo "# file bytes sha256"
  echo "opa_top/opa_top.gds $(size "$out/final.gds") $(sum "$out/final.gds")"
} > "$out/runs/handoff_manifest_9.9_base.txt"
grep -v '^# database' "$out/runs/handoff_manifest_9.9_base.txt" > "$out/runs/handoff_manifest_9.8_base.txt"

failures=0
# expect NAME STATUS PATTERN ARGUMENTS...: the check's exit status and a line of its output
expect() {
  local name=$1 status=$2 pattern=$3; shift 3
  local log="$out/$name.log" got
  python3 scripts/change_base_check.py --manifests "$out/runs" --level opa_top "$@" > "$log" 2>&1
  got=$?
  if [ "$got" -eq "$status" ] && grep -q -- "$pattern" "$log"; then
    echo "change_base_faults: $name: exit $got as expected, '$pattern' found"
  else
    echo "change_base_faults: $name: MISS, exit $got (expected $status) or no '$pattern' in $log"
    cat "$log"
    failures=$((failures + 1))
  fi
}
expect same 0 "PASS" --release 9.9 --database "$out/final.odb" --gds "$out/final.gds"
cp "$out/final.odb" "$out/other.odb"; printf 'X' >> "$out/other.odb"
expect database_differs 1 "these files differ from .*: $out/other.odb" --release 9.9 --database "$out/other.odb" --gds "$out/final.gds"
cp "$out/final.gds" "$out/other.gds"; sed -i 's/layout/LAYOUT/' "$out/other.gds"
expect gds_differs 1 "these files differ from .*: $out/other.gds" --release 9.9 --database "$out/final.odb" --gds "$out/other.gds"
expect no_database_line 1 "has no '# database opa_top' line" --release 9.8 --database "$out/final.odb" --gds "$out/final.gds"
expect no_manifest 1 "no manifest" --release 9.7 --database "$out/final.odb" --gds "$out/final.gds"
expect bad_release 1 "is not of the form" --release latest --database "$out/final.odb" --gds "$out/final.gds"
if [ "$failures" -ne 0 ]; then
  echo "change_base_faults: FAIL, $failures cases missed"
  exit 1
fi
echo "change_base_faults: PASS, every case as expected"
