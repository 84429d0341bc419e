#!/usr/bin/env python3
# Hand-off manifest

import argparse
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")


def clock_insertion(lib_path):
    """Return {clock pin: {arc: (rise, fall)}} of a timing view's clock tree arcs."""
    text = lib_path.read_text()
    found = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*input;\s*clock\s*:\s*true;', text):
        end = text.find('pin("', match.end())
        body = text[match.end():end if end >= 0 else len(text)]
        arcs = {}
        for arc in re.finditer(r"timing_type\s*:\s*(min|max)_clock_tree_path;(.*?)cell_rise\(scalar\)\s*\{\s*values\(\"([-\d.]+)\"\);"
                               r"\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\(\"([-\d.]+)\"\);", body, re.S):
            arcs[arc.group(1)] = (float(arc.group(3)), float(arc.group(4)))
        if set(arcs) != {"min", "max"}:
            raise ValueError(f"{lib_path}: clock pin {match.group(1)} has no min and max clock tree arcs")
        found[match.group(1)] = arcs
    if not found:
        raise ValueError(f"{lib_path}: no clock pin")
    return found


def write_new(path, lines):
    staged = path.with_name(path.name + ".new")
    staged.write_text("\n".join(lines) + "\n")
    staged.replace(path)


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def tool_lines():
    """Name the version of every tool and kit file set that built the set,
    as every stage stamp names them (scripts/tool_versions.sh)."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise ValueError("FLOW_HOME is not set, so the kit cannot be named")
    script = Path(__file__).with_name("tool_versions.sh")
    result = subprocess.run(["bash", str(script), flow_home], capture_output=True, text=True)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or not lines or any("ERROR" in line for line in lines):
        raise ValueError(f"{script} failed (exit {result.returncode}): {(result.stdout + result.stderr).strip()}")
    return [f"# tool {line}" for line in lines]


def git_lines(*arguments):
    result = subprocess.run(["git", "--no-optional-locks", *arguments], capture_output=True, text=True, check=True)
    return [line for line in result.stdout.splitlines() if line]


def checkout_state(start_path, run_writes):
    """Return the commit's name and the header lines on tracked files that differ from it."""
    commit = git_lines("rev-parse", "HEAD")[0]
    changed = sorted(git_lines("diff", "--no-renames", "--name-only", "HEAD", "--"))
    start_commit, start_changed = commit, []
    if start_path is not None:
        start = start_path.read_text().splitlines()
        if not start:
            raise ValueError(f"{start_path}: no commit in the note of the checkout's state")
        start_commit, start_changed = start[0], start[1:]

    # Set apart the files that make signoff rewrote after it found them unchanged
    rewritten = []
    if start_path is not None and start_commit == commit:
        rewritten = [name for name in changed
                     if name in run_writes and name not in start_changed and Path(name).is_file()]
    others = [name for name in changed if name not in rewritten]
    dirty = others or start_changed or start_commit != commit

    # The manifest names the commit and what differs from it; the files that
    # make signoff rewrote itself are named in the run's note alone, so that
    # make handoff and make signoff give the same manifest from the same files
    if not dirty:
        lines = ["# checkout clean"]
    else:
        lines = [f"# changed from the commit: {name}" for name in others]
        if start_commit != commit:
            lines.append(f"# make signoff started at commit {start_commit[:12]}")
        lines += [f"# changed before make signoff started: {name}" for name in start_changed]
    run_lines = []
    if start_path is not None:
        run_lines.append("# checkout clean at the start of make signoff" if not dirty
                         else "# checkout not clean at the start of make signoff or at its end")
    for name in rewritten:
        run_lines.append(f"# rewritten by this run: {name} {Path(name).stat().st_size} {sha256(Path(name))}")
    return commit[:12] + ("-dirty" if dirty else ""), lines, run_lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--source", action="append", default=[], help="a line naming where a level's files come from")
    parser.add_argument("--start", type=Path, help="the note of the checkout's state when make signoff started")
    parser.add_argument("--run-writes", action="append", default=[], help="a tracked file that make signoff rewrites")
    parser.add_argument("--database", action="append", default=[],
                        help="LEVEL=PATH of a level's final database, which the set's layout was written from")
    parser.add_argument("files", nargs="+", help="every file of the set, relative to the folder")
    args = parser.parse_args()

    # Check every file of the set
    faults = []
    for name in args.files:
        path = args.folder / name
        if not path.is_file():
            faults.append(f"{name} is missing")
        elif path.stat().st_size == 0:
            faults.append(f"{name} is empty")
    if faults:
        for fault in faults:
            print(f"handoff_manifest: {args.revision}: {fault}")
        sys.exit(1)
    print(f"handoff_manifest: {args.revision}: all {len(args.files)} files present")

    # Summarize the clock tree arcs of each timing view
    lines = ["level corner clock min_rise_ps min_fall_ps max_rise_ps max_fall_ps"]
    for name in sorted(args.files):
        match = re.fullmatch(r"(?:.*/)?(\w+?)_(" + "|".join(CORNERS) + r")\.lib", name)
        if not match:
            continue
        for clock, arcs in clock_insertion(args.folder / name).items():
            lines.append(f"{match.group(1)} {match.group(2)} {clock} "
                         f"{arcs['min'][0]:.1f} {arcs['min'][1]:.1f} {arcs['max'][0]:.1f} {arcs['max'][1]:.1f}")
    if len(lines) == 1:
        print(f"handoff_manifest: {args.revision}: no timing view in the set")
        sys.exit(1)
    write_new(args.folder / "clocks.txt", lines)
    for line in lines[1:]:
        print(f"handoff_manifest: clock tree {line}")

    # Name the commit and whatever differs from it
    commit, state, run_state = checkout_state(args.start, args.run_writes)
    for line in state + run_state:
        print(f"handoff_manifest: {args.revision}: {line[2:]}")

    # Name the tools and the final databases
    try:
        tools = tool_lines()
    except ValueError as error:
        print(f"handoff_manifest: {args.revision}: {error}")
        sys.exit(1)
    databases = []
    for entry in args.database:
        level, _, name = entry.partition("=")
        path = Path(name)
        if not level or not path.is_file() or path.stat().st_size == 0:
            print(f"handoff_manifest: {args.revision}: database {entry} is missing or empty")
            sys.exit(1)
        databases.append(f"# database {level} {name} {path.stat().st_size} {sha256(path)}")

    # Write the manifest
    header = [f"# Hand-off set {args.revision}, commit {commit}"] + state
    header += [f"# {source}" for source in args.source]
    header += tools + databases
    header.append("# file bytes sha256")
    rows = []
    for name in sorted(args.files) + ["clocks.txt"]:
        path = args.folder / name
        rows.append(f"{name} {path.stat().st_size} {sha256(path)}")
    write_new(args.folder / "manifest.txt", header + rows)
    write_new(args.folder / "run.txt", [f"# Run that wrote the hand-off set {args.revision}, commit {commit}"]
              + (run_state or ["# make handoff, not make signoff"]))
    print(f"handoff_manifest: {args.revision}: wrote {args.folder / 'manifest.txt'} with {len(rows)} files")


if __name__ == "__main__":
    main()
