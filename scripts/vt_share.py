#!/usr/bin/env python3
# SLVT share of the standard cells

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from count_cells import census, fail  # noqa: E402

MAX_SLVT_SHARE = 0.32


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells at each level and over the whole chip")
    parser.add_argument("--top", default="build/opa_top/3_place.odb")
    parser.add_argument("--slice", default="build/opa_slice/3_place.odb")
    args = parser.parse_args()
    tag = "vt_share"

    top, top_unknown = census(args.top, tag)
    slice_counts, slice_unknown = census(args.slice, tag)
    if top_unknown or slice_unknown:
        unknown = top_unknown + slice_unknown
        fail(tag, f"{len(unknown)} cells without a flavour suffix, such as {', '.join(unknown[:5])}")
    copies = top["slices"]
    if copies == 0:
        fail(tag, f"{args.top} holds no slice")

    # Add the top's own cells to every copy of the slice
    total = {key: top[key] + copies * slice_counts[key] for key in ("cells", "R", "L", "SL")}

    print(f"{tag}: level                cells      RVT      LVT     SLVT  SLVT share", flush=True)
    faults = []
    for label, counts in (("opa_slice", slice_counts), ("opa_top (own)", top), (f"total ({copies} slices)", total)):
        share = counts["SL"] / counts["cells"]
        print(f"{tag}: {label:18} {counts['cells']:9,} {counts['R']:8,} {counts['L']:8,} {counts['SL']:8,}  {100 * share:9.1f}%",
              flush=True)
        if share > MAX_SLVT_SHARE:
            faults.append(f"{label} at {100 * share:.1f}%")

    if faults:
        fail(tag, f"SLVT share over {100 * MAX_SLVT_SHARE:.0f}%: {', '.join(faults)}")
    print(f"{tag}: every level and the total within {100 * MAX_SLVT_SHARE:.0f}% SLVT", flush=True)
    print(f"{tag}: PASS", flush=True)


if __name__ == "__main__":
    main()
