#!/usr/bin/env python3
# Slice shape moved in a GDS copy

import argparse
import mmap
import shutil
import struct
import sys

BGNSTR, STRNAME, ENDSTR, ENDLIB, BOUNDARY, XY = 0x05, 0x06, 0x07, 0x04, 0x08, 0x10


# Find the XY record of the first polygon inside a cell
def first_polygon(data, cell):
    offset = 0
    inside = False
    in_boundary = False
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4:
            break
        if kind == STRNAME:
            inside = data[offset + 4:offset + length].rstrip(b"\0").decode("ascii", "replace") == cell
        elif kind == ENDSTR:
            inside = False
        elif kind == BOUNDARY:
            in_boundary = inside
        elif kind == XY and in_boundary:
            return offset, length
        elif kind == ENDLIB:
            break
        offset += length
    return None


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS and move one polygon of a cell by one unit in x.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--cell", default="opa_slice")
    args = parser.parse_args()

    shutil.copyfile(args.source, args.target)
    with open(args.target, "r+b") as handle:
        data = mmap.mmap(handle.fileno(), 0)
        found = first_polygon(data, args.cell)
        if found is None:
            print(f"fault: no polygon in cell {args.cell} of {args.source}")
            return 1
        offset, length = found

        # Shift every x of the polygon, so it stays closed
        points = (length - 4) // 8
        for index in range(points):
            position = offset + 4 + 8 * index
            x = struct.unpack_from(">i", data, position)[0]
            struct.pack_into(">i", data, position, x + 1)
        first_x = struct.unpack_from(">i", data, offset + 4)[0]
        data.flush()
        data.close()
    print(f"fault: moved a polygon of {args.cell} by one unit in x ({points} points, first x now {first_x}) "
          f"at byte {offset} of {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
