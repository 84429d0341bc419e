#!/usr/bin/env python3
# Cell and SRAM count across the levels

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, whose Python has the database module
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit", *sys.argv])

SLICE_MASTER = "opa_slice"
SRAM_PATTERN = re.compile(r"^fakeram7_")
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL")
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP_NAMES = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_GATE_NAMES = re.compile(r"^ICG")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SPARE_NAMES = re.compile(r"^spare_")
DECAP_NAMES = re.compile(r"^DECAP")

# The specification's figure, about 190,000 cells and 24 SRAMs as placed
PLANNED_CELLS = 190_000
PLANNED_SRAMS = 24
# Accept half to one and a half times the planned cells. The accepted lane
# counts alone move the total from about 156,000 (three lanes) to 212,000
# (eight), and the clock tree and hold repair add up to a quarter more; a
# level left out, or a slice counted once instead of eight times, falls far
# outside.
CELL_BAND = (0.5, 1.5)


def fail(tag, message):
    print(f"{tag}: {message}", flush=True)
    print(f"{tag}: FAIL", flush=True)
    sys.exit(1)


def is_physical(master):
    kind = master.getType()
    return kind in PHYSICAL_TYPES or kind.startswith("ENDCAP") or bool(PHYSICAL_NAMES.match(master.getName()))


# Count one level's instances by kind and threshold flavour
def census(path, tag):
    if not os.path.isfile(path):
        fail(tag, f"missing database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(tag, f"no block in {path}")
    block = chip.getBlock()
    counts = {"cells": 0, "flops": 0, "clock_gates": 0, "srams": 0, "slices": 0, "other_macros": 0, "physical": 0,
              "spares": 0, "spare_flops": 0, "decap": 0, "R": 0, "L": 0, "SL": 0}
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            if SRAM_PATTERN.match(name):
                counts["srams"] += 1
            elif name == SLICE_MASTER:
                counts["slices"] += 1
            else:
                counts["other_macros"] += 1
            continue
        if is_physical(master):
            if DECAP_NAMES.match(name):
                counts["decap"] += 1
            else:
                counts["physical"] += 1
            continue
        if SPARE_NAMES.match(inst.getName()):
            counts["spares"] += 1
            if FLOP_NAMES.match(name):
                counts["spare_flops"] += 1
            continue
        counts["cells"] += 1
        if FLOP_NAMES.match(name):
            counts["flops"] += 1
        if CLOCK_GATE_NAMES.match(name):
            counts["clock_gates"] += 1
        flavour = FLAVOUR.search(name)
        if flavour:
            counts[flavour.group(1)] += 1
        else:
            unknown.append(f"{inst.getName()} ({name})")
    if counts["cells"] == 0:
        fail(tag, f"no standard cells in {path}")
    print(f"{tag}: read {block.getName()} from {path}", flush=True)
    return counts, unknown


def main():
    parser = argparse.ArgumentParser(description="Count standard cells, flops, clock gates and SRAMs of the top and its slices")
    parser.add_argument("--top", default="build/opa_top/3_place.odb")
    parser.add_argument("--slice", default="build/opa_slice/3_place.odb")
    args = parser.parse_args()
    tag = "count_cells"

    top, _ = census(args.top, tag)
    slice_counts, _ = census(args.slice, tag)
    copies = top["slices"]
    if copies == 0:
        fail(tag, f"{args.top} holds no instance of {SLICE_MASTER}")

    # Add the top's own cells to every copy of the slice
    keys = ("cells", "flops", "clock_gates", "srams", "other_macros", "physical", "spares", "spare_flops", "decap")
    total = {key: top[key] + copies * slice_counts[key] for key in keys}

    # Spares and decap stand apart from the functional cells
    print(f"{tag}: level            cells    flops  clock gates  SRAMs  other macros  taps and fill   spares  spare flops    decap",
          flush=True)
    for label, counts in (("opa_slice", slice_counts), ("opa_top (own)", top), (f"total ({copies} slices)", total)):
        print(f"{tag}: {label:16} {counts['cells']:7,} {counts['flops']:8,} {counts['clock_gates']:12,} {counts['srams']:6} "
              f"{counts['other_macros']:13} {counts['physical']:14,} {counts['spares']:8,} {counts['spare_flops']:12,} "
              f"{counts['decap']:8,}", flush=True)
    with_spares = total["cells"] + total["spares"]
    print(f"{tag}: {total['spares']:,} spare cells, {100 * total['spares'] / total['cells']:.2f}% of the functional cells; "
          f"with them {with_spares:,} cells, {with_spares / PLANNED_CELLS:.3f} of the planned {PLANNED_CELLS:,}", flush=True)

    low = CELL_BAND[0] * PLANNED_CELLS
    high = CELL_BAND[1] * PLANNED_CELLS
    print(f"{tag}: {total['cells']:,} cells, {total['cells'] / PLANNED_CELLS:.2f} of the planned {PLANNED_CELLS:,}, "
          f"band {low:,.0f} to {high:,.0f}", flush=True)
    print(f"{tag}: {total['srams']} SRAMs against {PLANNED_SRAMS}", flush=True)

    faults = []
    if total["srams"] != PLANNED_SRAMS:
        faults.append(f"{total['srams']} SRAMs, {PLANNED_SRAMS} planned")
    if not low <= total["cells"] <= high:
        faults.append(f"{total['cells']:,} cells, outside {low:,.0f} to {high:,.0f}")
    if total["other_macros"]:
        faults.append(f"{total['other_macros']} macros that are neither SRAMs nor slices")
    if faults:
        fail(tag, "; ".join(faults))
    print(f"{tag}: PASS", flush=True)


if __name__ == "__main__":
    main()
