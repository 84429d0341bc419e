#!/usr/bin/env python3
# Planted faults of the layer comparison

import argparse

import klayout.db as kdb

parser = argparse.ArgumentParser(description="Write a copy of a GDS stream with one planted fault")
parser.add_argument("--gds", required=True)
parser.add_argument("--fault", required=True, choices=["active_shape", "moved_cell", "slice_shape"])
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = kdb.Layout()
layout.read(args.gds)
top = layout.top_cell()
box = kdb.Box(top.bbox().center(), top.bbox().center() + kdb.Vector(100, 100))

# Draw a shape on a base layer of the top
if args.fault == "active_shape":
    top.shapes(layout.layer(11, 0)).insert(box)
    print("plant_fault: one Active box in the top")

# Move the top's first standard-cell instance by one site
elif args.fault == "moved_cell":
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if "ASAP7" in name:
            instance.transform(kdb.Trans(kdb.Vector(54, 0)))
            print(f"plant_fault: one {name} moved by 54 database units")
            break

# Draw a metal shape inside the slice
else:
    cell = layout.cell("opa_slice")
    cell.shapes(layout.layer(40, 0)).insert(kdb.Box(0, 0, 100, 100))
    print("plant_fault: one M4 box in opa_slice")

layout.write(args.out)
