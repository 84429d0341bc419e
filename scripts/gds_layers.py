#!/usr/bin/env python3
# GDS layers of two releases

import argparse
import os
import re
import sys

import klayout.db as kdb

TAG = "gds_layers"

# A metal-only change may differ on these layers alone
CHANGEABLE = re.compile(r"^(M[1-9]|V[1-9]) ")


def fail(message):
    print(f"{TAG}: {message}", flush=True)
    print(f"{TAG}: FAIL", flush=True)
    sys.exit(1)


# Read the kit's layer names, "19 / 0 M1 drawing" and the like
def layer_names():
    path = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp")
    if not os.path.isfile(path):
        fail(f"missing layer properties {path}")
    names = {}
    with open(path) as handle:
        for layer, datatype, name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", handle.read()):
            names[(int(layer), int(datatype))] = name
    if not names:
        fail(f"no layer names in {path}")
    return names


def load(path):
    if not os.path.isfile(path):
        fail(f"missing GDS {path}")
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout


def layer_index(layout, key):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == key:
            return index
    return None


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}


# Shapes of one cell on one layer: polygons as a region, texts as a set
def cell_layer(layout, cell, key):
    index = layer_index(layout, key)
    if index is None:
        return kdb.Region(), set(), 0
    shapes = cell.shapes(index)
    region = kdb.Region(shapes)
    texts = set()
    for shape in shapes.each(kdb.Shapes.STexts):
        text = shape.text
        texts.add((text.string, text.x, text.y))
    return region, texts, shapes.size()


def instances(layout, cell):
    placed = []
    for instance in cell.each_inst():
        placed.append((layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.size()))
    placed.sort()
    return placed


# Compare one cell's shapes layer by layer; return the layers that differ
def compare_cell(old, new, name, keys, names, report):
    old_cell = old.cell(name)
    new_cell = new.cell(name)
    differing = []
    for key in sorted(keys):
        old_region, old_texts, old_count = cell_layer(old, old_cell, key)
        new_region, new_texts, new_count = cell_layer(new, new_cell, key)
        if old_count == 0 and new_count == 0:
            continue
        xor = old_region ^ new_region
        texts_only = len(old_texts ^ new_texts)
        same = xor.is_empty() and texts_only == 0 and old_count == new_count
        if report is not None:
            label = names.get(key, "unnamed")
            area = xor.area() * old.dbu * old.dbu
            report.append((name, key, label, old_count, new_count, area, texts_only, same))
        if not same:
            differing.append(key)
    return differing


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS streams of one level layer by layer")
    parser.add_argument("--old", required=True, help="stream of the earlier release")
    parser.add_argument("--new", required=True, help="stream of the change")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    names = layer_names()
    print(f"{TAG}: reading {args.old} and {args.new}", flush=True)
    old = load(args.old)
    new = load(args.new)
    if abs(old.dbu - new.dbu) > 1e-12:
        fail(f"database units differ: {old.dbu} and {new.dbu}")
    top = old.top_cell().name
    if new.top_cell().name != top:
        fail(f"top cells differ: {top} and {new.top_cell().name}")

    faults = []
    old_cells = {cell.name for cell in old.each_cell()}
    new_cells = {cell.name for cell in new.each_cell()}
    for name in sorted(old_cells - new_cells):
        faults.append(f"cell {name} is only in the old stream")
    for name in sorted(new_cells - old_cells):
        faults.append(f"cell {name} is only in the new stream")
    keys = layer_keys(old) | layer_keys(new)

    # Every cell below the top keeps its layout
    below = sorted((old_cells & new_cells) - {top})
    print(f"{TAG}: comparing {len(below)} cells below {top}", flush=True)
    for name in below:
        differing = compare_cell(old, new, name, keys, names, None)
        if differing:
            labels = ", ".join(f"{key[0]}/{key[1]} {names.get(key, 'unnamed')}" for key in differing)
            faults.append(f"cell {name} differs on {labels}")
        if instances(old, old.cell(name)) != instances(new, new.cell(name)):
            faults.append(f"cell {name} places other cells or places them elsewhere")

    # The top keeps every instance, and its shapes differ on metal and vias alone
    if instances(old, old.cell(top)) != instances(new, new.cell(top)):
        faults.append(f"{top} places other cells or places them elsewhere")
    else:
        print(f"{TAG}: {top} places the same {len(instances(old, old.cell(top)))} instance arrays in the same places", flush=True)
    report = []
    differing = compare_cell(old, new, top, keys, names, report)
    for key in differing:
        if not CHANGEABLE.match(names.get(key, "") + " "):
            faults.append(f"{top} differs on {key[0]}/{key[1]} {names.get(key, 'unnamed')}, which is not a metal or via layer")

    lines = ["layer\tdatatype\tname\tshapes_old\tshapes_new\txor_area_um2\ttexts_differing\tresult"]
    for name, key, label, old_count, new_count, area, texts_only, same in report:
        result = "same" if same else "DIFFERS"
        lines.append(f"{key[0]}\t{key[1]}\t{label}\t{old_count}\t{new_count}\t{area:.4f}\t{texts_only}\t{result}")
        print(f"{TAG}: {top} layer {key[0]}/{key[1]} {label}: {old_count} -> {new_count} shapes, "
              f"xor {area:.4f} um2, {texts_only} texts differ, {result.lower()}", flush=True)
    with open(os.path.join(args.out, "layers.tsv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "differing.txt"), "w") as handle:
        for key in differing:
            handle.write(f"{key[0]}/{key[1]} {names.get(key, 'unnamed')}\n")

    for fault in faults:
        print(f"{TAG}: {fault}", flush=True)
    if faults:
        fail(f"{len(faults)} faults")
    changed = ", ".join(names.get(key, f"{key[0]}/{key[1]}") for key in differing) or "none"
    print(f"{TAG}: {len(below)} cells below {top} unchanged; {top} differs on: {changed}", flush=True)
    print(f"{TAG}: PASS", flush=True)


if __name__ == "__main__":
    main()
