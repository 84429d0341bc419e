#!/usr/bin/env python3
# Compare the stage databases, layouts and hand-off views of build folders
#
# scripts/compare_builds.py [--label NAME] BUILD BUILD [BUILD ...] [--rst FILE]
#
# Each BUILD is a build folder (the build/ of a clone). Every file of the
# list below, and every file of the hand-off sets but the run's own note,
# that any build holds is compared by SHA-256 across the builds. The table
# gives the first 16 hex digits of each. The check fails when a file
# differs, or when a build lacks a file that another holds. --only keeps the
# files under the given paths, so that builds of some levels alone compare.

import argparse
import hashlib
import sys
from pathlib import Path

SLICE = ["synth.v"] + [f"{stage}.odb" for stage in (
    "1_synth", "2_1_floorplan", "2_2_pdn", "2_floorplan", "3_1_global_place", "3_2_scan", "3_place",
    "4_1_cts", "4_cts", "5_1_global_route", "5_route", "5_2_eco", "6_final")] + [
    "final.odb", "final.def", "final.v", "final.spef", "final.gds",
    "views/opa_slice.lef", "views/opa_slice_slow.lib", "views/opa_slice_typical.lib", "views/opa_slice_fast.lib"]
TOP = ["1_synth.v"] + [f"{stage}.odb" for stage in (
    "2_floorplan", "3_place", "4_cts", "5_grt", "6_route", "6_eco", "6_vt", "6_hold")] + [
    "final.odb", "final.def", "final.v", "final.spef", "final.gds"]
LEVELS = [("opa_slice", SLICE), ("opa_top", TOP), ("opa_top_rev2", TOP)]
# Hand-off files that name the run rather than the set
RUN_NOTES = {"run.txt"}


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def handoff_files(builds):
    names = set()
    for build in builds:
        folder = build / "handoff"
        if folder.is_dir():
            names |= {path.relative_to(build).as_posix() for path in folder.rglob("*")
                      if path.is_file() and path.name not in RUN_NOTES and "logs" not in path.parts
                      and path.name != "checkout_start.txt"}
    return sorted(names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("builds", nargs="+", type=Path)
    parser.add_argument("--label", action="append", default=[], help="column title of each build, in order")
    parser.add_argument("--rst", type=Path, help="write the table as an RST list-table")
    parser.add_argument("--only", action="append", default=[],
                        help="compare only the files whose path starts so, such as opa_slice/ or handoff/base/")
    args = parser.parse_args()
    if len(args.builds) < 2:
        parser.error("give two build folders or more")
    labels = args.label or [str(build) for build in args.builds]
    if len(labels) != len(args.builds):
        parser.error("give one --label for each build")
    for build in args.builds:
        if not build.is_dir():
            print(f"compare_builds: ERROR no build folder {build}")
            return 1

    names = [f"{level}/{name}" for level, files in LEVELS for name in files] + handoff_files(args.builds)
    if args.only:
        names = [name for name in names if any(name.startswith(prefix) for prefix in args.only)]
    rows, same, differ, missing = [], 0, [], []
    for name in names:
        paths = [build / name for build in args.builds]
        present = [path.is_file() for path in paths]
        if not any(present):
            continue
        digests = [sha256(path)[:16] if found else "missing" for path, found in zip(paths, present)]
        if not all(present):
            missing.append(name)
            verdict = "missing"
        elif len(set(digests)) == 1:
            same += 1
            verdict = "same"
        else:
            differ.append(name)
            verdict = "DIFFERS"
        rows.append((name, digests, verdict))
        print(f"compare_builds: {name:45s} {' '.join(digests)} {verdict}")

    if not rows:
        print("compare_builds: ERROR none of the listed files is in any build")
        return 1
    if args.rst:
        lines = [".. list-table::", "   :header-rows: 1", "", "   * - File"]
        lines += [f"     - {label}" for label in labels]
        for name, digests, verdict in rows:
            lines.append(f"   * - ``{name}``")
            lines += [f"     - ``{digest}``" if digest != "missing" else "     - missing" for digest in digests]
        args.rst.write_text("\n".join(lines) + "\n")
    print(f"compare_builds: {len(rows)} files, {same} the same in every build, {len(differ)} differ, "
          f"{len(missing)} missing from a build")
    if differ or missing:
        print(f"compare_builds: FAIL: {', '.join(differ + missing)}")
        return 1
    print("compare_builds: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
