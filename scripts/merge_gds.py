#!/usr/bin/env python3
# Slice layout into the top's GDS

import argparse
import collections
import os
import re
import struct
import sys
import time

TAG = "merge_gds"

# GDSII record types: name, data type and data length (None where it varies)
NO_DATA, BITS, INT2, INT4, REAL8, ASCII = 0, 1, 2, 3, 5, 6
DATA_UNIT = {NO_DATA: 0, BITS: 2, INT2: 2, INT4: 4, REAL8: 8, ASCII: 1}
RECORDS = {
    0x00: ("HEADER", INT2, 2), 0x01: ("BGNLIB", INT2, 24), 0x02: ("LIBNAME", ASCII, None),
    0x03: ("UNITS", REAL8, 16), 0x04: ("ENDLIB", NO_DATA, 0), 0x05: ("BGNSTR", INT2, 24),
    0x06: ("STRNAME", ASCII, None), 0x07: ("ENDSTR", NO_DATA, 0), 0x08: ("BOUNDARY", NO_DATA, 0),
    0x09: ("PATH", NO_DATA, 0), 0x0A: ("SREF", NO_DATA, 0), 0x0B: ("AREF", NO_DATA, 0),
    0x0C: ("TEXT", NO_DATA, 0), 0x0D: ("LAYER", INT2, 2), 0x0E: ("DATATYPE", INT2, 2),
    0x0F: ("WIDTH", INT4, 4), 0x10: ("XY", INT4, None), 0x11: ("ENDEL", NO_DATA, 0),
    0x12: ("SNAME", ASCII, None), 0x13: ("COLROW", INT2, 4), 0x15: ("NODE", NO_DATA, 0),
    0x16: ("TEXTTYPE", INT2, 2), 0x17: ("PRESENTATION", BITS, 2), 0x19: ("STRING", ASCII, None),
    0x1A: ("STRANS", BITS, 2), 0x1B: ("MAG", REAL8, 8), 0x1C: ("ANGLE", REAL8, 8),
    0x1F: ("REFLIBS", ASCII, None), 0x20: ("FONTS", ASCII, None), 0x21: ("PATHTYPE", INT2, 2),
    0x22: ("GENERATIONS", INT2, 2), 0x23: ("ATTRTABLE", ASCII, None), 0x26: ("ELFLAGS", BITS, 2),
    0x2A: ("NODETYPE", INT2, 2), 0x2B: ("PROPATTR", INT2, 2), 0x2C: ("PROPVALUE", ASCII, None),
    0x2D: ("BOX", NO_DATA, 0), 0x2E: ("BOXTYPE", INT2, 2), 0x2F: ("PLEX", INT4, 4),
    0x30: ("BGNEXTN", INT4, 4), 0x31: ("ENDEXTN", INT4, 4), 0x34: ("STRCLASS", BITS, 2),
    0x36: ("FORMAT", INT2, 2), 0x37: ("MASK", ASCII, None), 0x38: ("ENDMASKS", NO_DATA, 0),
    0x39: ("LIBDIRSIZE", INT2, 2), 0x3A: ("SRFNAME", ASCII, None), 0x3B: ("LIBSECUR", INT2, None),
}
HEADER, BGNLIB, LIBNAME, UNITS, ENDLIB, BGNSTR, STRNAME, ENDSTR = 0x00, 0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x07
SREF, AREF, XY, ENDEL, SNAME, COLROW, STRING, TEXT, STRCLASS = 0x0A, 0x0B, 0x10, 0x11, 0x12, 0x13, 0x19, 0x0C, 0x34
LIBRARY_RECORDS = {0x39, 0x3A, 0x3B, LIBNAME, 0x1F, 0x20, 0x23, 0x22, 0x36, 0x37, 0x38, UNITS}
ELEMENTS = {0x08, 0x09, SREF, AREF, TEXT, 0x15, 0x2D}
ELEMENT_BODY = {0x26, 0x2F, 0x0D, 0x0E, 0x21, 0x0F, 0x30, 0x31, XY, SNAME, 0x1A, 0x1B, 0x1C, COLROW,
                0x16, 0x17, STRING, 0x2A, 0x2E, 0x2B, 0x2C}
ENDLIB_RECORD = struct.pack(">HBB", 4, ENDLIB, NO_DATA)


class MergeError(Exception):
    pass


class Structure:
    def __init__(self, name, start, end, references):
        self.name = name
        self.start = start
        self.end = end
        self.references = references


class Library:
    def __init__(self, path):
        self.path = path
        self.header = None
        self.bgnlib = None
        self.units = None
        self.structures = {}
        if not os.path.isfile(path):
            raise MergeError(f"missing GDS {path}")
        with open(path, "rb") as handle:
            self.data = handle.read()
        if not self.data:
            raise MergeError(f"empty GDS {path}")
        self.parse()

    def fail(self, offset, text):
        raise MergeError(f"{self.path}: {text} at byte {offset}")

    def name(self, offset, length):
        text = self.data[offset + 4:offset + length].rstrip(b"\0")
        if not text:
            self.fail(offset, "empty name")
        try:
            return text.decode("ascii")
        except UnicodeDecodeError:
            self.fail(offset, "name that is not ASCII")

    # Walk every record and check its type, size and place
    def parse(self):
        data = self.data
        size = len(data)
        offset = 0
        index = 0
        structure = None
        element = None
        library_seen = set()
        previous = None
        while True:
            if offset + 4 > size:
                self.fail(offset, "stream cut short before ENDLIB")
            length, kind, data_type = struct.unpack_from(">HBB", data, offset)
            if kind not in RECORDS:
                self.fail(offset, f"unknown record type 0x{kind:02x}")
            record_name, expected_type, expected_length = RECORDS[kind]
            if length < 4 or length % 2:
                self.fail(offset, f"{record_name} record with length {length}")
            if offset + length > size:
                self.fail(offset, f"{record_name} record cut short, {length} bytes with {size - offset} left")
            if data_type != expected_type:
                self.fail(offset, f"{record_name} record with data type {data_type}, not {expected_type}")
            payload = length - 4
            if expected_length is not None and payload != expected_length:
                self.fail(offset, f"{record_name} record with {payload} data bytes, not {expected_length}")
            if DATA_UNIT[expected_type] and payload % DATA_UNIT[expected_type]:
                self.fail(offset, f"{record_name} record with {payload} data bytes")

            # Library header
            if index == 0 and kind != HEADER or index == 1 and kind != BGNLIB:
                self.fail(offset, f"{record_name} record where the library header belongs")
            if index < 2:
                if kind == BGNLIB:
                    self.bgnlib = offset
            elif self.header is None and kind in LIBRARY_RECORDS:
                if kind in (LIBNAME, UNITS) and kind in library_seen:
                    self.fail(offset, f"second {record_name} record")
                library_seen.add(kind)
                if kind == UNITS:
                    self.units = data[offset:offset + length]
            elif self.header is None and kind in (BGNSTR, ENDLIB):
                if not {LIBNAME, UNITS} <= library_seen:
                    self.fail(offset, "library header without LIBNAME or UNITS")
                self.header = data[:offset]

            # Structures and their elements
            if kind == BGNSTR:
                if structure is not None:
                    self.fail(offset, "BGNSTR inside a structure")
                structure = Structure(None, offset, None, set())
            elif kind == STRNAME:
                if structure is None or structure.name is not None or previous != BGNSTR:
                    self.fail(offset, "STRNAME not right after BGNSTR")
                structure.name = self.name(offset, length)
            elif kind == STRCLASS:
                if structure is None or previous != STRNAME:
                    self.fail(offset, "STRCLASS not right after STRNAME")
            elif kind in ELEMENTS:
                if structure is None or structure.name is None or element is not None:
                    self.fail(offset, f"{record_name} outside a named structure or inside an element")
                element = [kind, 0, 0]
            elif kind in ELEMENT_BODY:
                if element is None:
                    self.fail(offset, f"{record_name} outside an element")
                if kind == XY:
                    element[1] += 1
                elif kind == SNAME:
                    if element[0] not in (SREF, AREF):
                        self.fail(offset, "SNAME in an element that places nothing")
                    element[2] += 1
                    structure.references.add(self.name(offset, length))
                elif kind == STRING and element[0] != TEXT:
                    self.fail(offset, "STRING outside a TEXT element")
                elif kind == COLROW and element[0] != AREF:
                    self.fail(offset, "COLROW outside an AREF element")
            elif kind == ENDEL:
                if element is None:
                    self.fail(offset, "ENDEL outside an element")
                if element[1] != 1:
                    self.fail(offset, f"{RECORDS[element[0]][0]} element with {element[1]} XY records")
                if element[0] in (SREF, AREF) and element[2] != 1:
                    self.fail(offset, f"{RECORDS[element[0]][0]} element with {element[2]} SNAME records")
                element = None
            elif kind == ENDSTR:
                if structure is None or structure.name is None or element is not None:
                    self.fail(offset, "ENDSTR outside a named structure or inside an element")
                if structure.name in self.structures:
                    self.fail(offset, f"structure {structure.name} defined twice")
                structure.end = offset + length
                self.structures[structure.name] = structure
                structure = None
            elif kind == ENDLIB:
                if structure is not None:
                    self.fail(offset, "ENDLIB inside a structure")
                offset += length
                break
            elif index >= 2 and (self.header is not None or kind not in LIBRARY_RECORDS):
                self.fail(offset, f"{record_name} record out of place")
            previous = kind
            offset += length
            index += 1

        # Allow the zero padding that some writers put after ENDLIB
        if data[offset:].strip(b"\0"):
            self.fail(offset, "data after ENDLIB")

    def body(self, name):
        structure = self.structures[name]
        begin_length = struct.unpack_from(">H", self.data, structure.start)[0]
        return self.data[structure.start + begin_length:structure.end]

    # Count a structure's elements, each from its first record to ENDEL
    def elements(self, name):
        structure = self.structures[name]
        counts = collections.Counter()
        offset = structure.start
        first = None
        while offset < structure.end:
            length, kind = struct.unpack_from(">HB", self.data, offset)
            if kind in ELEMENTS:
                first = offset
            elif kind == ENDEL:
                counts[self.data[first:offset + length]] += 1
            offset += length
        return counts

    def bytes_of(self, name):
        structure = self.structures[name]
        return self.data[structure.start:structure.end]


def without_dates(record_bytes, kind):
    """Return the bytes with the 12 date words of the first record, a
    BGNLIB or BGNSTR, set to zero, as KLayout writes them when told to
    write no dates."""
    length, found = struct.unpack_from(">HB", record_bytes, 0)
    if found != kind or length != 28:
        raise MergeError(f"expected a {RECORDS[kind][0]} record of 28 bytes, found type 0x{found:02x} of {length}")
    return record_bytes[:4] + bytes(24) + record_bytes[28:]


def print_names(label, names):
    line = f"{TAG}:   {label}"
    for number, name in enumerate(names):
        word = name + ("," if number < len(names) - 1 else "")
        if len(line) + len(word) > 110:
            print(line, flush=True)
            line = f"{TAG}:    "
        line += " " + word
    print(line, flush=True)


def merge(top_path, slice_path, out_path, allow_undefined):
    started = time.monotonic()
    print(f"{TAG}: reading the top's stream {top_path}", flush=True)
    top = Library(top_path)
    print(f"{TAG}: {len(top.structures)} structures, {len(top.data)} bytes", flush=True)
    print(f"{TAG}: reading the slice GDS {slice_path}", flush=True)
    layout = Library(slice_path)
    print(f"{TAG}: {len(layout.structures)} structures, {len(layout.data)} bytes", flush=True)
    if top.units != layout.units:
        raise MergeError(f"UNITS differ: {top.units[4:].hex()} in {top_path}, {layout.units[4:].hex()} in {slice_path}")
    if not layout.structures:
        raise MergeError(f"no structure in {slice_path}")

    # Sort the replaced structures by how the top's stream held them
    replaced = [name for name in top.structures if name in layout.structures]
    groups = {"empty": [], "same": [], "reordered": [], "different": []}
    for name in replaced:
        if top.body(name) == layout.body(name):
            groups["same"].append(name)
            continue
        elements = top.elements(name)
        if not elements:
            groups["empty"].append(name)
        elif elements == layout.elements(name):
            groups["reordered"].append(name)
        else:
            groups["different"].append(name)
    kept = [name for name in top.structures if name not in layout.structures]

    # Refuse to change what the top places on its own, which a structure
    # with other elements would do to every one of its placements
    if groups["different"]:
        raise MergeError(f"{len(groups['different'])} structures of {top_path} hold other elements than in "
                         f"{slice_path}: {', '.join(groups['different'][:10])}")

    # Check that every placed structure is defined and one top remains
    defined = set(kept) | set(layout.structures)
    undefined = set()
    placed = set()
    for source, names in ((top, kept), (layout, layout.structures)):
        for name in names:
            references = source.structures[name].references
            undefined |= {reference for reference in references if reference not in defined}
            placed |= references
    allowed = {name for name in undefined if allow_undefined and re.fullmatch(allow_undefined, name)}
    undefined -= allowed
    if undefined:
        raise MergeError(f"{len(undefined)} placed structures are not defined: {', '.join(sorted(undefined)[:10])}")
    roots = sorted(defined - placed)
    if len(roots) != 1:
        raise MergeError(f"{len(roots)} structures are placed nowhere, where only the top may be: {', '.join(roots[:10])}")

    # Write the slice's structures ahead of the top's, so children stay ahead of their parents
    temporary = out_path + ".tmp"
    with open(temporary, "wb") as handle:
        # The top's stream carries the date of its writing in its library
        # and structure headers: write zeros there, so that the same layout
        # gives the same bytes. The slice's structures stay as its GDS has
        # them, which is written without dates.
        handle.write(top.header[:top.bgnlib] + without_dates(top.header[top.bgnlib:], BGNLIB))
        for name in layout.structures:
            handle.write(layout.bytes_of(name))
        for name in kept:
            handle.write(without_dates(top.bytes_of(name), BGNSTR))
        handle.write(ENDLIB_RECORD)
    os.replace(temporary, out_path)

    print(f"{TAG}: {len(layout.structures)} structures from {slice_path}, {len(kept)} from {top_path}, "
          f"top structure {roots[0]}", flush=True)
    if allowed:
        print(f"{TAG}: {len(allowed)} placed structures left undefined as allowed: {', '.join(sorted(allowed))}",
              flush=True)
    print(f"{TAG}: {len(replaced)} structures of the top's stream replaced, {len(groups['empty'])} empty, "
          f"{len(groups['same'])} the same but for the dates, {len(groups['reordered'])} the same elements "
          f"in another order", flush=True)
    for label, names in groups.items():
        if names:
            print_names(label + ":", names)
    print(f"{TAG}: wrote {out_path}, {os.path.getsize(out_path)} bytes in {time.monotonic() - started:.1f} s",
          flush=True)


def main():
    parser = argparse.ArgumentParser(description="Copy the slice's structures verbatim into the top's GDS.")
    parser.add_argument("--top", required=True, help="GDS streamed from the top's DEF")
    parser.add_argument("--slice", required=True, help="GDS of the slice")
    parser.add_argument("--out", required=True, help="merged GDS")
    parser.add_argument("--allow-undefined", default="",
                        help="pattern of placed structures that may stay undefined (cells without layout)")
    args = parser.parse_args()
    try:
        try:
            re.compile(args.allow_undefined)
        except re.error as error:
            raise MergeError(f"bad pattern {args.allow_undefined!r}: {error}")
        merge(args.top, args.slice, args.out, args.allow_undefined)
    except MergeError as error:
        print(f"{TAG}: ERROR {error}", flush=True)
        print(f"{TAG}: FAIL", flush=True)
        return 1
    print(f"{TAG}: PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
