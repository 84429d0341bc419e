#!/usr/bin/env python3
# Clock distribution against the design targets

import argparse
import csv
import os
import subprocess
import sys

CORNERS = ("slow", "fast")
JUDGED_CORNER = "slow"


def fail(message):
    print(f"clock_distribution: error: {message}", flush=True)
    print("clock_distribution: FAIL, the check could not run to the end", flush=True)
    sys.exit(2)


def read_summary(path):
    if not os.path.isfile(path):
        fail(f"missing {path}; the corner's session did not finish")
    summary = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            key, _, value = line.partition(" ")
            if not value:
                fail(f"{path} line {number} cannot be read: {line!r}")
            summary[key] = value
    return summary


def figure(summary, key, path):
    if key not in summary:
        fail(f"{path} has no {key}")
    words = summary[key].split(" ", 1)
    try:
        value = float(words[0])
    except ValueError:
        fail(f"{path}: {key} is not a number: {summary[key]!r}")
    return value, (words[1] if len(words) > 1 else "")


def count_rows(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    counts = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            for field in ("clock", "kind", "arrival_ps", "slew_ps"):
                if not row.get(field):
                    fail(f"{path} has a row without {field}: {row}")
            key = (row["clock"], row["kind"])
            counts[key] = counts.get(key, 0) + 1
    return counts


def commit():
    try:
        result = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return result.stdout.strip()


def main():
    parser = argparse.ArgumentParser(description="Judge the top's clock distribution at SS and FF against the design targets")
    parser.add_argument("--out", required=True, help="folder with each corner's summary and pin table")
    parser.add_argument("--skew-top-ps", type=float, required=True, help="arrival spread over the top's core_clk registers at SS")
    parser.add_argument("--slew-ps", type=float, required=True, help="slew at any slice, register or clock-gate clock pin, SS and FF")
    parser.add_argument("--slice-pin-spread-ps", type=float, required=True, help="arrival spread over the slice clock pins at SS")
    parser.add_argument("--balance-ps", type=float, required=True, help="top registers against slice registers, SS and FF")
    parser.add_argument("--earliest-ps", type=float, required=True,
                        help="earliest top register before the latest slice's mean register arrival, FF")
    args = parser.parse_args()

    # Read both corners
    summaries = {}
    for corner in CORNERS:
        path = os.path.join(args.out, f"{corner}_summary.txt")
        summary = read_summary(path)
        if summary.get("corner") != corner:
            fail(f"{path} is not the {corner} corner's summary")
        counts = count_rows(os.path.join(args.out, f"{corner}_pins.csv"))
        expected = {
            ("core_clk", "slice"): "slice_pins",
            ("core_clk", "register"): "core_clk_registers",
            ("core_clk", "clock_gate"): "core_clk_clock_gates",
            ("hclk", "register"): "hclk_registers",
            ("hclk", "clock_gate"): "hclk_clock_gates",
        }
        for key, name in expected.items():
            stated, _ = figure(summary, name, path)
            if counts.get(key, 0) != int(stated):
                fail(f"{corner}: the pin table has {counts.get(key, 0)} {key[0]} {key[1]} rows, the summary {int(stated)}")
        for name in ("slice_pins", "core_clk_registers", "hclk_registers"):
            if figure(summary, name, path)[0] < 1:
                fail(f"{corner}: no {name.replace('_', ' ')}")
        summaries[corner] = (summary, path)
    inputs = {key: summaries[CORNERS[0]][0].get(key) for key in ("database", "parasitics")}
    for corner in CORNERS[1:]:
        for key, value in inputs.items():
            if summaries[corner][0].get(key) != value:
                fail(f"the corners read different {key}: {value} and {summaries[corner][0].get(key)}")

    # Judge the figures
    results = []

    def report(corner, name, value, where, target):
        place = f" at {where}" if where else ""
        if target is None:
            verdict = "reported"
            line = f"clock_distribution: {corner} {name} {value:.1f} ps{place} (reported)"
        else:
            verdict = "pass" if value <= target else "miss"
            line = f"clock_distribution: {corner} {name} {value:.1f} ps{place} (target {target:g}) {verdict}"
        print(line, flush=True)
        results.append((corner, name, value, where, target, verdict))

    for corner in CORNERS:
        summary, path = summaries[corner]
        judged = corner == JUDGED_CORNER

        skew, _ = figure(summary, "core_clk_register_skew_ps", path)
        report(corner, "skew_top", skew, "", args.skew_top_ps if judged else None)

        worst = max((figure(summary, f"{clock}_slew_max_ps", path) for clock in ("core_clk", "hclk")), key=lambda item: item[0])
        report(corner, "slew", worst[0], worst[1], args.slew_ps)

        spread, _ = figure(summary, "slice_pin_spread_ps", path)
        report(corner, "slice_pin_spread", spread, "", args.slice_pin_spread_ps if judged else None)

        balance, _ = figure(summary, "top_minus_slice_registers_ps", path)
        report(corner, "balance", abs(balance), "", args.balance_ps)

        # The slices' north inputs rest on this figure at FF
        early, _ = figure(summary, "top_earliest_before_slice_registers_ps", path)
        report(corner, "earliest_top", early, "", args.earliest_ps if corner == "fast" else None)

        host_skew, _ = figure(summary, "hclk_register_skew_ps", path)
        report(corner, "hclk_skew", host_skew, "", None)

    # Write the summary
    judged = [result for result in results if result[5] != "reported"]
    missed = [result for result in judged if result[5] == "miss"]
    record = os.path.join(args.out, "summary.txt")
    with open(record, "w") as handle:
        handle.write(f"database {inputs['database']}\n")
        handle.write(f"parasitics {inputs['parasitics']}\n")
        handle.write(f"commit {commit()}\n")
        handle.write("corner figure value_ps target_ps result where\n")
        for corner, name, value, where, target, verdict in results:
            target_text = "-" if target is None else f"{target:g}"
            handle.write(f"{corner} {name} {value:.1f} {target_text} {verdict} {where or '-'}\n")
    print(f"clock_distribution: wrote {record}", flush=True)

    if missed:
        names = ", ".join(f"{corner} {name}" for corner, name, *_ in missed)
        print(f"clock_distribution: FAIL, {len(missed)} of {len(judged)} judged figures missed ({names}) on {inputs['database']}", flush=True)
        sys.exit(1)
    print(f"clock_distribution: PASS, {len(judged)} judged figures within their targets on {inputs['database']}", flush=True)


if __name__ == "__main__":
    main()
