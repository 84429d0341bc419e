#!/usr/bin/env python3
# Second revision against the base

import argparse
import collections
import mmap
import os
import re
import struct
import subprocess
import sys

TAG = "check_rev2"
DUMP_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_rev2.tcl")
SLICE_MASTER = "opa_slice"
SUPPLY_TYPES = ("POWER", "GROUND")
EDGES = ("west", "east", "south", "north")

# GDSII record types
UNITS, ENDLIB, BGNSTR, STRNAME, ENDSTR, ENDEL, SNAME = 0x03, 0x04, 0x05, 0x06, 0x07, 0x11, 0x12
RECORD_NAMES = {0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB", 0x05: "BGNSTR",
                0x06: "STRNAME", 0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH", 0x0A: "SREF", 0x0B: "AREF",
                0x0C: "TEXT", 0x0D: "LAYER", 0x0E: "DATATYPE", 0x0F: "WIDTH", 0x10: "XY", 0x11: "ENDEL",
                0x12: "SNAME", 0x13: "COLROW", 0x16: "TEXTTYPE", 0x17: "PRESENTATION", 0x19: "STRING",
                0x1A: "STRANS", 0x1B: "MAG", 0x1C: "ANGLE", 0x21: "PATHTYPE", 0x26: "ELFLAGS", 0x2A: "NODETYPE", 0x2B: "PROPATTR",
                0x2C: "PROPVALUE", 0x2D: "BOX", 0x2E: "BOXTYPE"}
# Only the header of BGNSTR is compared, since its data are the dates
BGNSTR_HEADER = 4


class CheckError(Exception):
    pass


class Tally:
    def __init__(self):
        self.same = 0
        self.differences = []

    def record(self, same, line):
        if same:
            self.same += 1
            print(f"{TAG}: {line} same", flush=True)
        else:
            self.differences.append(line)
            print(f"{TAG}: {line} DIFFERS", flush=True)


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# Database dump

class Layout:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.die = None
        self.insts = {}
        self.ports = {}
        self.boxes = {}


def dump_database(path, dump, timeout):
    if not os.path.isfile(path):
        raise CheckError(f"missing database {path}")
    if os.path.exists(dump):
        os.remove(dump)
    environment = dict(os.environ, REV2_DB=path, REV2_DUMP=dump)
    command = ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", DUMP_SCRIPT]
    log = dump + ".log"
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError("openroad is not on the PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"openroad took over {timeout} s on {path}")
    with open(log, "w") as handle:
        handle.write(result.stdout)
        handle.write(result.stderr)
    if result.returncode != 0 or not os.path.isfile(dump):
        raise CheckError(f"openroad failed on {path} (exit {result.returncode}), see {log}")
    return read_dump(path, dump)


def read_dump(path, dump):
    layout = Layout(path)
    ended = False
    with open(dump) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            where = f"{dump} line {number}"
            try:
                if ended:
                    raise ValueError("text after the end line")
                kind = fields[0]
                if kind == "dbu" and len(fields) == 2:
                    layout.dbu = int(fields[1])
                elif kind == "die" and len(fields) == 5:
                    layout.die = tuple(int(value) for value in fields[1:])
                elif kind == "inst" and len(fields) == 7:
                    name, master, x, y, orient, status = fields[1:]
                    layout.insts[name] = (master, int(x), int(y), orient, status)
                elif kind == "port" and len(fields) == 4:
                    layout.ports[fields[1]] = (fields[2], fields[3])
                    layout.boxes[fields[1]] = []
                elif kind == "box" and len(fields) == 7:
                    if fields[1] not in layout.boxes:
                        raise ValueError(f"box of an unknown port {fields[1]}")
                    layout.boxes[fields[1]].append((fields[2], *(int(value) for value in fields[3:])))
                elif kind == "end" and len(fields) == 1:
                    ended = True
                else:
                    raise ValueError("unknown line")
            except (ValueError, IndexError) as error:
                raise CheckError(f"cannot read {where}: {error}: {line.strip()!r}")
    if not ended:
        raise CheckError(f"{dump} stops before its end line")
    if layout.dbu is None or layout.die is None:
        raise CheckError(f"{dump} has no units or no die")
    return layout


def um(value, dbu):
    return f"{value / dbu:.3f}"


def box_text(box, dbu):
    layer, x0, y0, x1, y1 = box
    return f"{layer} ({um(x0, dbu)}, {um(y0, dbu)}) ({um(x1, dbu)}, {um(y1, dbu)})"


def boxes_text(boxes, dbu):
    return ", ".join(box_text(box, dbu) for box in sorted(boxes)) or "no shape"


# Tell which die edges a pin's shapes touch
def pin_edges(boxes, die):
    x0, y0, x1, y1 = die
    edges = set()
    for _, box_x0, box_y0, box_x1, box_y1 in boxes:
        if box_x0 == x0:
            edges.add("west")
        if box_x1 == x1:
            edges.add("east")
        if box_y0 == y0:
            edges.add("south")
        if box_y1 == y1:
            edges.add("north")
    return edges


# Die

def compare_die(base, rev2, shift_pct, tally):
    if base.dbu != rev2.dbu:
        raise CheckError(f"database units differ: {base.dbu} in {base.path}, {rev2.dbu} in {rev2.path}")
    dbu = base.dbu
    base_x0, base_y0, base_x1, base_y1 = base.die
    rev2_x0, rev2_y0, rev2_x1, rev2_y1 = rev2.die
    print(f"{TAG}: die of the base ({um(base_x0, dbu)}, {um(base_y0, dbu)}) ({um(base_x1, dbu)}, {um(base_y1, dbu)}), "
          f"of the second revision ({um(rev2_x0, dbu)}, {um(rev2_y0, dbu)}) ({um(rev2_x1, dbu)}, {um(rev2_y1, dbu)})",
          flush=True)
    tally.record(base_x0 == rev2_x0, f"die west edge {um(base_x0, dbu)} and {um(rev2_x0, dbu)}")
    tally.record(base_x1 == rev2_x1, f"die east edge {um(base_x1, dbu)} and {um(rev2_x1, dbu)}")
    tally.record(base_y0 == rev2_y0, f"die south edge {um(base_y0, dbu)} and {um(rev2_y0, dbu)}")
    expected_y1 = base_y1 - round((base_y1 - base_y0) * shift_pct / 100)
    line = (f"die north edge {um(rev2_y1, dbu)} and {um(expected_y1, dbu)} expected "
            f"({shift_pct:g}% of the base height south of {um(base_y1, dbu)})")
    tally.record(rev2_y1 == expected_y1, line)


# Slices

def compare_slices(base, rev2, tally):
    dbu = base.dbu
    base_slices = {name: inst for name, inst in base.insts.items() if inst[0] == SLICE_MASTER}
    rev2_slices = {name: inst for name, inst in rev2.insts.items() if inst[0] == SLICE_MASTER}
    if not base_slices:
        raise CheckError(f"no {SLICE_MASTER} instance in {base.path}")
    print(f"{TAG}: {len(base_slices)} {SLICE_MASTER} instances in the base, {len(rev2_slices)} in the second revision",
          flush=True)
    for name in sorted(set(base_slices) | set(rev2_slices), key=natural_key):
        if name not in rev2_slices:
            tally.record(False, f"slice {name} missing in the second revision,")
            continue
        if name not in base_slices:
            tally.record(False, f"slice {name} added in the second revision,")
            continue
        _, base_x, base_y, base_orient, _ = base_slices[name]
        _, rev2_x, rev2_y, rev2_orient, _ = rev2_slices[name]
        line = f"slice {name} location ({um(base_x, dbu)}, {um(base_y, dbu)}) {base_orient}"
        if (base_x, base_y, base_orient) != (rev2_x, rev2_y, rev2_orient):
            line += f", ({um(rev2_x, dbu)}, {um(rev2_y, dbu)}) {rev2_orient} in the second revision,"
        tally.record((base_x, base_y, base_orient) == (rev2_x, rev2_y, rev2_orient), line)


# Pins

def compare_pins(base, rev2, tally):
    dbu = base.dbu
    moved = base.die[3] - rev2.die[3]
    base_signals = {name for name, kind in base.ports.items() if kind[0] not in SUPPLY_TYPES}
    rev2_signals = {name for name, kind in rev2.ports.items() if kind[0] not in SUPPLY_TYPES}
    if not base_signals:
        raise CheckError(f"no signal port in {base.path}")
    counts = dict.fromkeys(EDGES, 0)
    base_north = []
    for name in sorted(base_signals | rev2_signals, key=natural_key):
        if name not in rev2_signals:
            tally.record(False, f"pin {name} missing in the second revision,")
            continue
        if name not in base_signals:
            tally.record(False, f"pin {name} added in the second revision,")
            continue
        base_boxes = sorted(base.boxes[name])
        rev2_boxes = sorted(rev2.boxes[name])
        if base.ports[name] != rev2.ports[name]:
            tally.record(False, f"pin {name} direction {base.ports[name][1]} and {rev2.ports[name][1]},")
            continue
        edges = pin_edges(base_boxes, base.die)
        if len(edges) != 1:
            where = "on no die edge" if not edges else "on the " + " and ".join(sorted(edges)) + " edges"
            tally.record(False, f"pin {name} {where} of the base, {boxes_text(base_boxes, dbu)},")
            continue
        edge = edges.pop()
        counts[edge] += 1
        if edge != "north":
            line = f"pin {name} {edge} {boxes_text(base_boxes, dbu)}"
            if rev2_boxes != base_boxes:
                line += f", {boxes_text(rev2_boxes, dbu)} in the second revision,"
            tally.record(rev2_boxes == base_boxes, line)
            continue

        # Expect each north shape moved south with the edge and nothing else
        base_north.append(name)
        expected = sorted((layer, x0, y0 - moved, x1, y1 - moved) for layer, x0, y0, x1, y1 in base_boxes)
        extents = ", ".join(f"{layer} x {um(x0, dbu)} to {um(x1, dbu)}" for layer, x0, _, x1, _ in base_boxes)
        line = f"pin {name} north {extents} on the north edge at {um(rev2.die[3], dbu)}"
        if rev2_boxes != expected:
            problems = []
            if [(box[0], box[1], box[3]) for box in rev2_boxes] != [(box[0], box[1], box[3]) for box in base_boxes]:
                problems.append("layer or x extent changed")
            if not all(box[4] == rev2.die[3] for box in rev2_boxes):
                problems.append("off the new north edge")
            if not problems:
                problems.append("depth changed")
            line += f", {' and '.join(problems)}: {boxes_text(rev2_boxes, dbu)} in the second revision,"
        tally.record(rev2_boxes == expected, line)
    print(f"{TAG}: signal pins of the base: " + ", ".join(f"{counts[edge]} {edge}" for edge in EDGES), flush=True)

    # Compare the north pins' west-to-east order
    def west_to_east(layout, names):
        present = [name for name in names if layout.boxes.get(name)]
        return sorted(present, key=lambda name: (min(box[1] for box in layout.boxes[name]), name))
    base_order = west_to_east(base, base_north)
    rev2_order = west_to_east(rev2, base_north)
    line = f"north pin order, {len(base_order)} pins from {base_order[0] if base_order else '-'} " \
           f"to {base_order[-1] if base_order else '-'}"
    if base_order != rev2_order:
        first = next((index for index, pair in enumerate(zip(base_order, rev2_order)) if pair[0] != pair[1]),
                     min(len(base_order), len(rev2_order)))
        line += f", first change at place {first + 1}"
    tally.record(base_order == rev2_order, line)


# Supply pins on the kept edges
# Shapes that touch the west, east or south edge and lie under the new north
# edge must stay. The rest follow the grid, which ends at the new edge.
def compare_supply(base, rev2, tally):
    dbu = base.dbu
    base_supplies = {name for name, kind in base.ports.items() if kind[0] in SUPPLY_TYPES}
    rev2_supplies = {name for name, kind in rev2.ports.items() if kind[0] in SUPPLY_TYPES}
    for name in sorted(base_supplies | rev2_supplies, key=natural_key):
        if name not in rev2_supplies or name not in base_supplies:
            side = "missing in" if name not in rev2_supplies else "added in"
            tally.record(False, f"supply pin {name} {side} the second revision,")
            continue

        def kept(layout):
            return {box for box in layout.boxes[name]
                    if box[4] <= rev2.die[3] and pin_edges([box], base.die) - {"north"}}
        base_kept = kept(base)
        rev2_kept = kept(rev2)
        others = len(base.boxes[name]) - len(base_kept)
        line = f"supply pin {name}, {len(base_kept)} shapes on the west, east and south edges"
        if base_kept != rev2_kept:
            missing = sorted(base_kept - rev2_kept)
            added = sorted(rev2_kept - base_kept)
            if missing:
                line += f", {len(missing)} missing in the second revision ({boxes_text(missing[:4], dbu)}" \
                        f"{' ...' if len(missing) > 4 else ''})"
            if added:
                line += f", {len(added)} added in the second revision ({boxes_text(added[:4], dbu)}" \
                        f"{' ...' if len(added) > 4 else ''})"
            line += ","
        else:
            line += f" ({others} others follow the grid and are not compared)"
        tally.record(base_kept == rev2_kept, line)


# GDSII stream

class Stream:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.units = None
        if not os.path.isfile(path):
            raise CheckError(f"missing GDS {path}")
        self.handle = open(path, "rb")
        try:
            self.data = mmap.mmap(self.handle.fileno(), 0, access=mmap.ACCESS_READ)
        except ValueError:
            raise CheckError(f"empty GDS {path}")
        self.scan()

    # Find each cell's byte range and the cells that it places
    def scan(self):
        data = self.data
        size = len(data)
        offset = 0
        cell = None
        start = None
        references = None
        ended = False
        while offset < size:
            if offset + 4 > size:
                raise CheckError(f"{self.path}: record header cut short at byte {offset}")
            length, kind = struct.unpack_from(">HB", data, offset)
            if length < 4 or length % 2 or offset + length > size:
                raise CheckError(f"{self.path}: bad record length {length} at byte {offset}")
            if kind == BGNSTR:
                if start is not None:
                    raise CheckError(f"{self.path}: BGNSTR inside a cell at byte {offset}")
                start = offset
                references = set()
            elif kind == STRNAME:
                cell = data[offset + 4:offset + length].rstrip(b"\0").decode("ascii", "replace")
            elif kind == SNAME:
                if references is None:
                    raise CheckError(f"{self.path}: SNAME outside a cell at byte {offset}")
                references.add(data[offset + 4:offset + length].rstrip(b"\0").decode("ascii", "replace"))
            elif kind == ENDSTR:
                if start is None or cell is None:
                    raise CheckError(f"{self.path}: ENDSTR without a named cell at byte {offset}")
                if cell in self.cells:
                    raise CheckError(f"{self.path}: cell {cell} defined twice")
                self.cells[cell] = (start, offset + length, references)
                cell = start = references = None
            elif kind == UNITS:
                self.units = bytes(data[offset:offset + length])
            elif kind == ENDLIB:
                ended = True
                break
            offset += length
        if not ended:
            raise CheckError(f"{self.path}: no ENDLIB record, the stream is cut short")
        if start is not None:
            raise CheckError(f"{self.path}: cell {cell} has no ENDSTR")
        if self.units is None:
            raise CheckError(f"{self.path}: no UNITS record")

    def closure(self, top):
        seen = set()
        pending = [top]
        while pending:
            cell = pending.pop()
            if cell in seen or cell not in self.cells:
                continue
            seen.add(cell)
            pending.extend(self.cells[cell][2])
        return seen

    # Return a cell's records with the BGNSTR dates left out
    def body(self, cell):
        start, end, _ = self.cells[cell]
        length = struct.unpack_from(">H", self.data, start)[0]
        return self.data[start:start + BGNSTR_HEADER] + self.data[start + length:end]

    def records(self, cell):
        start, end, _ = self.cells[cell]
        offset = start
        while offset < end:
            length, kind = struct.unpack_from(">HB", self.data, offset)
            record = bytes(self.data[offset:offset + length])
            if kind == BGNSTR:
                record = record[:BGNSTR_HEADER]
            yield offset, kind, record
            offset += length


def first_difference(cell, one, other):
    for index, (left, right) in enumerate(zip(one.records(cell), other.records(cell))):
        if left[2] != right[2]:
            name = RECORD_NAMES.get(left[1], f"type 0x{left[1]:02x}")
            return f"record {index} ({name}) at bytes {left[0]} and {right[0]}"
    return "the end of the shorter cell"


# Count a cell's elements, each from its first record to ENDEL
def elements(stream, cell):
    counts = collections.Counter()
    element = []
    for _, kind, record in stream.records(cell):
        if kind in (BGNSTR, STRNAME, ENDSTR):
            continue
        element.append(record)
        if kind == ENDEL:
            counts[b"".join(element)] += 1
            element = []
    return counts


# Say whether two different cells hold the same elements in another order
def element_difference(cell, one, one_label, other, other_label):
    one_elements = elements(one, cell)
    other_elements = elements(other, cell)
    if one_elements == other_elements:
        return f"the same {sum(one_elements.values())} elements in another order"
    only_one = sum((one_elements - other_elements).values())
    only_other = sum((other_elements - one_elements).values())
    return f"{only_one} elements only in the {one_label} GDS, {only_other} only in the {other_label} GDS"


def compare_gds(base_path, rev2_path, slice_path, tally):
    streams = {}
    for label, path in (("base", base_path), ("second revision", rev2_path), ("slice", slice_path)):
        print(f"{TAG}: reading the {label} GDS {path}", flush=True)
        streams[label] = Stream(path)
        print(f"{TAG}: {len(streams[label].cells)} cells in {path}", flush=True)
    if SLICE_MASTER not in streams["slice"].cells:
        raise CheckError(f"no {SLICE_MASTER} cell in the slice GDS {slice_path}")

    # Collect every cell under the slice in any of the three
    cells = set()
    for label, stream in streams.items():
        under = stream.closure(SLICE_MASTER)
        print(f"{TAG}: {len(under)} cells under {SLICE_MASTER} in the {label} GDS", flush=True)
        cells |= under
    order = sorted(cells, key=lambda name: (name != SLICE_MASTER, name))
    for cell in order:
        for label, stream in streams.items():
            if cell not in stream.cells:
                tally.record(False, f"GDS cell {cell} missing in the {label} GDS,")
    print(f"{TAG}: comparing {len(cells)} cells in three pairs", flush=True)

    for one_label, other_label in (("base", "second revision"), ("base", "slice"), ("second revision", "slice")):
        one = streams[one_label]
        other = streams[other_label]
        tally.record(one.units == other.units, f"GDS units, {one_label} against {other_label}")
        for cell in order:
            if cell not in one.cells or cell not in other.cells:
                continue
            same = one.body(cell) == other.body(cell)
            one_size = one.cells[cell][1] - one.cells[cell][0]
            other_size = other.cells[cell][1] - other.cells[cell][0]
            line = f"GDS cell {cell}, {one_label} against {other_label}, {one_size} and {other_size} bytes"
            if not same:
                line += f", first change at {first_difference(cell, one, other)}, " \
                        f"{element_difference(cell, one, one_label, other, other_label)},"
            tally.record(same, line)


def main():
    parser = argparse.ArgumentParser(description="Compare the second revision of opa_top with the base.")
    parser.add_argument("--base-db", required=True, help="database of the base revision")
    parser.add_argument("--rev2-db", required=True, help="database of the second revision")
    parser.add_argument("--base-gds", help="GDS of the base revision")
    parser.add_argument("--rev2-gds", help="GDS of the second revision")
    parser.add_argument("--slice-gds", help="GDS of the slice")
    parser.add_argument("--north-shift-pct", type=float, default=6.0,
                        help="share of the base height that the north edge moves south by")
    parser.add_argument("--out", required=True, help="folder for the dumps and logs")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each OpenROAD run")
    args = parser.parse_args()

    gds_paths = (args.base_gds, args.rev2_gds, args.slice_gds)
    tally = Tally()
    try:
        if any(gds_paths) and not all(gds_paths):
            raise CheckError("the GDS comparison needs --base-gds, --rev2-gds and --slice-gds together")
        os.makedirs(args.out, exist_ok=True)

        # Read both databases
        print(f"{TAG}: reading the base database {args.base_db}", flush=True)
        base = dump_database(args.base_db, os.path.join(args.out, "base.txt"), args.timeout)
        print(f"{TAG}: reading the second revision's database {args.rev2_db}", flush=True)
        rev2 = dump_database(args.rev2_db, os.path.join(args.out, "rev2.txt"), args.timeout)

        compare_die(base, rev2, args.north_shift_pct, tally)
        compare_slices(base, rev2, tally)
        compare_pins(base, rev2, tally)
        compare_supply(base, rev2, tally)

        if all(gds_paths):
            compare_gds(*gds_paths, tally)
        else:
            print(f"{TAG}: GDS comparison NOT RUN, so the slices' layouts are not compared", flush=True)
    except CheckError as error:
        print(f"{TAG}: ERROR {error}", flush=True)
        print(f"{TAG}: FAIL", flush=True)
        return 1

    scope = "databases and GDS" if all(gds_paths) else "databases only, GDS not compared"
    print(f"{TAG}: {tally.same + len(tally.differences)} comparisons ({scope}), "
          f"{tally.same} same, {len(tally.differences)} differ", flush=True)
    for line in tally.differences[:20]:
        print(f"{TAG}:   {line.rstrip(',')}", flush=True)
    if len(tally.differences) > 20:
        print(f"{TAG}:   ... and {len(tally.differences) - 20} more", flush=True)
    if tally.differences:
        print(f"{TAG}: FAIL", flush=True)
        return 1
    print(f"{TAG}: PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
