#!/usr/bin/env python3
# Hand-off manifest against a release's

import argparse
import sys

TAG = "compare_manifests"


def entries(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"{TAG}: cannot read {path}: {error}")
        sys.exit(1)
    databases = {}
    files = {}
    inside = False
    for line in lines:
        if line.startswith("# database "):
            parts = line.split()
            if len(parts) != 6:
                print(f"{TAG}: unparsed line in {path}: {line}")
                sys.exit(1)
            databases[parts[2]] = (parts[4], parts[5])
        elif line.startswith("# tool "):
            files[line] = None
        elif line == "# file bytes sha256":
            inside = True
        elif inside:
            parts = line.split()
            if len(parts) != 3:
                print(f"{TAG}: unparsed line in {path}: {line}")
                sys.exit(1)
            files[parts[0]] = (parts[1], parts[2])
    if not inside or not databases:
        print(f"{TAG}: {path} has no file list or no database line")
        sys.exit(1)
    return databases, files


parser = argparse.ArgumentParser(description="Compare a hand-off manifest with a committed release manifest")
parser.add_argument("--manifest", required=True, help="manifest that this run wrote")
parser.add_argument("--release", required=True, help="committed manifest of the release")
args = parser.parse_args()

# Compare databases, tools and files; the commit and checkout lines may differ
run_databases, run_files = entries(args.manifest)
release_databases, release_files = entries(args.release)
differences = 0
for label, run, release in (("database", run_databases, release_databases), ("file", run_files, release_files)):
    for name in sorted(set(run) | set(release)):
        if run.get(name, "missing") != release.get(name, "missing"):
            differences += 1
            print(f"{TAG}: {label} {name} differs: {run.get(name, 'missing')} in this run, {release.get(name, 'missing')} in the release")
        else:
            print(f"{TAG}: {label} {name} same")
if differences:
    print(f"{TAG}: FAIL, {differences} differences between {args.manifest} and {args.release}")
    sys.exit(1)
print(f"{TAG}: PASS, {len(run_databases)} databases and {len(run_files)} files and tool lines as in {args.release}")
