#!/usr/bin/env python3
# Slice supply drop across the top grid

import argparse
import csv
import math
import os
import sys
import time
import tomllib
from pathlib import Path

# Keep BLAS on one thread: the vectors are short, and idle BLAS threads spin
# on the shared machine for ten times the run time.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy

# Sheet and cut resistances (ohm per square, ohm per cut) and the supply of
# the sign-off drop analysis, so that this figure adds to the slice's own on
# the same terms.
OHMS = {"M5": 0.463, "M6": 0.38, "M7": 0.401, "V5": 11.8, "V6": 8.2}
SUPPLY_VOLTS = 0.7

LAYERS = ("M5", "M6", "M7")
ORIENTATIONS = ("R0", "R180", "MX", "MY")
PIN_WORDS = ("DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT", "END")

start = time.monotonic()


def say(message):
    print(f"ir_slices: {message}", flush=True)


def fail(message):
    say(message)
    say("FAIL")
    sys.exit(1)


def read_dump(path):
    if not path.is_file():
        fail(f"no dump at {path}")
    dump = {"units": None, "die": None, "insts": {}, "supplies": [], "nets": {}, "end": False}
    fields = {"units": 2, "die": 5, "inst": 10, "supply": 4, "net": 3, "pin": 7, "wire": 7, "via": 10, "end": 1}
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind not in fields or len(words) != fields[kind] or dump["end"]:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
            try:
                if kind == "units":
                    dump["units"] = int(words[1])
                elif kind == "die":
                    dump["die"] = tuple(int(word) for word in words[1:])
                elif kind == "inst":
                    name, master, x, y, orientation = words[1], words[2], int(words[3]), int(words[4]), words[5]
                    box = tuple(int(word) for word in words[6:10])
                    dump["insts"][name] = {"master": master, "origin": (x, y), "orientation": orientation, "box": box}
                elif kind == "supply":
                    dump["supplies"].append(tuple(words[1:]))
                elif kind == "net":
                    dump["nets"][words[1]] = {"type": words[2], "pins": [], "wires": [], "vias": []}
                elif kind in ("pin", "wire"):
                    net = dump["nets"][words[1]]
                    net[kind + "s"].append((words[2], tuple(int(word) for word in words[3:7])))
                elif kind == "via":
                    net = dump["nets"][words[1]]
                    net["vias"].append({"bottom": words[2], "cut": words[3], "top": words[4], "cuts": int(words[5]),
                                        "box": tuple(int(word) for word in words[6:10])})
                else:
                    dump["end"] = True
            except (ValueError, KeyError):
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if not dump["end"]:
        fail(f"{path} stops before its end line")
    if dump["units"] is None or dump["die"] is None:
        fail(f"{path} states no units or die")
    return dump


def read_lef_supplies(path, master):
    if not path.is_file():
        fail(f"no LEF at {path}")
    size = None
    pins = {}
    in_macro = False
    pin = None
    use = None
    layer = None
    rects = []
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[:2] == ["MACRO", master]:
                in_macro = True
            elif not in_macro:
                continue
            elif pin and use in ("POWER", "GROUND") and words[0] not in PIN_WORDS:
                fail(f"{path}:{number}: unparsed line in supply pin {pin}: {line.rstrip()}")
            elif words[:2] == ["END", master]:
                break
            elif words[0] == "SIZE":
                try:
                    size = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
            elif words[0] == "PIN":
                pin, use, rects = words[1], None, []
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                try:
                    if len(words) != 5:
                        raise ValueError
                    rects.append((layer, tuple(float(word) for word in words[1:5])))
                except ValueError:
                    fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
            elif pin and words[:2] == ["END", pin]:
                if use in ("POWER", "GROUND"):
                    pins[pin] = rects
                pin = None
    if size is None:
        fail(f"{path} holds no macro {master} with a size")
    if not pins:
        fail(f"{path} gives {master} no supply pin")
    return size, pins


# Join the LEF's stub boxes to the full-height straps they sit on
def merge_straps(name, rects):
    columns = {}
    for layer, (x0, y0, x1, y1) in rects:
        if layer != "M5":
            fail(f"supply pin {name} has a shape on {layer}; only M5 straps are modelled")
        columns.setdefault((x0, x1), []).append((y0, y1))
    straps = []
    for (x0, x1), spans in sorted(columns.items()):
        spans.sort()
        low, high = spans[0]
        for y0, y1 in spans[1:]:
            if y0 <= high:
                high = max(high, y1)
            else:
                straps.append((x0, low, x1, high))
                low, high = y0, y1
        straps.append((x0, low, x1, high))
    for x0, y0, x1, y1 in straps:
        if y1 - y0 <= x1 - x0:
            fail(f"supply pin {name} has a shape that is no vertical strap: {(x0, y0, x1, y1)}")
    return straps


# Place a macro box in the die by the instance's orientation
def place(rect, size, inst, units):
    x0, y0, x1, y1 = (round(value * units) for value in rect)
    width, height = (round(value * units) for value in size)
    orientation = inst["orientation"]
    if orientation in ("R180", "MY"):
        x0, x1 = width - x1, width - x0
    if orientation in ("R180", "MX"):
        y0, y1 = height - y1, height - y0
    left, bottom = inst["box"][0], inst["box"][1]
    return (x0 + left, y0 + bottom, x1 + left, y1 + bottom)


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


class Network:
    def __init__(self):
        self.keys = {}
        self.parent = []
        self.edges = []
        self.load = []

    def node(self, key):
        if key not in self.keys:
            self.keys[key] = len(self.parent)
            self.parent.append(len(self.parent))
            self.load.append(0.0)
        return self.keys[key]

    def root(self, index):
        while self.parent[index] != index:
            self.parent[index] = self.parent[self.parent[index]]
            index = self.parent[index]
        return index

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)


def solve_net(net_name, net, slices, straps_by_slice, amps_per_slice, step, units, out):
    say(f"{net_name}: building the network")
    network = Network()
    source = network.node(("source",))

    # Collect shapes by layer: top wires, then the slices' pins
    shapes = []
    for layer, box in net["wires"]:
        shapes.append({"layer": layer, "box": box, "slice": None, "points": set()})
    for slice_name in slices:
        for index, box in enumerate(straps_by_slice[slice_name]):
            shapes.append({"layer": "M5", "box": box, "slice": slice_name, "strap": index, "points": set()})
    pin_boxes = [box for layer, box in net["pins"] if layer == "M7"]
    if not pin_boxes:
        fail(f"{net_name}: no M7 pin to feed the net")
    for box in pin_boxes:
        shapes.append({"layer": "M7", "box": box, "slice": None, "points": set()})
    for shape in shapes:
        x0, y0, x1, y1 = shape["box"]
        shape["vertical"] = y1 - y0 > x1 - x0
        shape["width"] = (x1 - x0 if shape["vertical"] else y1 - y0) / units

    def along(shape, point):
        x0, y0, x1, y1 = shape["box"]
        if shape["vertical"]:
            return min(max(point[1], y0), y1)
        return min(max(point[0], x0), x1)

    def shape_node(index, position):
        shapes[index]["points"].add(position)
        return network.node((index, position))

    by_layer = {layer: [index for index, shape in enumerate(shapes) if shape["layer"] == layer] for layer in LAYERS}
    layer_boxes = {layer: numpy.array([shapes[index]["box"] for index in indices], dtype=numpy.int64).reshape(-1, 4)
                   for layer, indices in by_layer.items()}

    # Join overlapping shapes of one layer at the middle of their overlap
    for layer, indices in by_layer.items():
        boxes = layer_boxes[layer]
        for row, index in enumerate(indices):
            box = boxes[row]
            overlap = ((boxes[row + 1:, 0] <= box[2]) & (boxes[row + 1:, 2] >= box[0])
                       & (boxes[row + 1:, 1] <= box[3]) & (boxes[row + 1:, 3] >= box[1]))
            for other_row in numpy.nonzero(overlap)[0] + row + 1:
                other = indices[other_row]
                other_box = boxes[other_row]
                middle = ((max(box[0], other_box[0]) + min(box[2], other_box[2])) // 2,
                          (max(box[1], other_box[1]) + min(box[3], other_box[3])) // 2)
                network.join(shape_node(index, along(shapes[index], middle)),
                             shape_node(other, along(shapes[other], middle)))

    # Land each via on the shapes under its cuts
    via_records = []
    cut_kind = {("M5", "M6"): "V5", ("M6", "M7"): "V6"}
    for via in net["vias"]:
        kind = cut_kind.get((via["bottom"], via["top"]))
        if kind is None or via["cut"] != kind:
            fail(f"{net_name}: via from {via['bottom']} to {via['top']} through {via['cut']} is not modelled")
        x0, y0, x1, y1 = via["box"]
        middle = ((x0 + x1) // 2, (y0 + y1) // 2)
        ends = []
        for layer in (via["bottom"], via["top"]):
            boxes = layer_boxes[layer]
            hits = ((boxes[:, 0] <= middle[0]) & (boxes[:, 2] >= middle[0])
                    & (boxes[:, 1] <= middle[1]) & (boxes[:, 3] >= middle[1]))
            landed = [by_layer[layer][row] for row in numpy.nonzero(hits)[0]]
            if not landed:
                fail(f"{net_name}: {kind} via at ({middle[0] / units:.3f}, {middle[1] / units:.3f}) lands on no {layer} shape")
            nodes = [shape_node(index, along(shapes[index], middle)) for index in landed]
            for node in nodes[1:]:
                network.join(nodes[0], node)
            ends.append((nodes[0], landed))
        slice_name = next((shapes[index]["slice"] for index in ends[0][1] if shapes[index]["slice"]), None)
        via_records.append({"kind": kind, "point": middle, "cuts": via["cuts"], "slice": slice_name,
                            "nodes": (ends[0][0], ends[1][0]), "ohms": OHMS[kind] / via["cuts"]})

    # Check that every slice reaches the grid
    for slice_name in slices:
        landed = sum(1 for record in via_records if record["slice"] == slice_name)
        if landed == 0:
            fail(f"{net_name}: {slice_name} has no V5 via on its {net_name} pins")
        say(f"{net_name}: {slice_name} joins the grid through {landed} V5 vias")

    # Split each slice pin into short pieces that carry its load
    # The slice's own drop analysis feeds the slice at these pins, so the drop
    # along them belongs to the top and is counted here.
    total_length = {name: sum((box[3] - box[1]) / units for box in straps_by_slice[name]) for name in slices}
    step_units = round(step * units)
    for index, shape in enumerate(shapes):
        if shape["slice"] is None:
            continue
        low, high = shape["box"][1], shape["box"][3]
        points = set(shape["points"]) | {low, high}
        ordered = sorted(points)
        for first, second in zip(ordered, ordered[1:]):
            pieces = max(1, math.ceil((second - first) / step_units))
            for piece in range(1, pieces):
                points.add(first + round((second - first) * piece / pieces))
        shape["points"] = points
        amps_per_unit = amps_per_slice / total_length[shape["slice"]] / units
        ordered = sorted(points)
        for position, previous, following in zip(ordered, [ordered[0]] + ordered[:-1], ordered[1:] + [ordered[-1]]):
            node = network.node((index, position))
            network.load[node] += amps_per_unit * (following - previous) / 2

    # Feed every node that lies on an M7 pin
    for index in by_layer["M7"]:
        shape = shapes[index]
        for position in shape["points"]:
            x0, y0, x1, y1 = shape["box"]
            point = ((x0 + x1) // 2, position) if shape["vertical"] else (position, (y0 + y1) // 2)
            if any(inside(point, box) for box in pin_boxes):
                network.join(source, network.node((index, position)))

    # Add the wire resistors between neighbouring nodes
    for index, shape in enumerate(shapes):
        ordered = sorted(shape["points"])
        for first, second in zip(ordered, ordered[1:]):
            ohms = OHMS[shape["layer"]] * (second - first) / units / shape["width"]
            network.edges.append((network.node((index, first)), network.node((index, second)), 1.0 / ohms))
    for record in via_records:
        network.edges.append((record["nodes"][0], record["nodes"][1], 1.0 / record["ohms"]))

    # Number the merged nodes, the source last
    count = len(network.parent)
    roots = numpy.array([network.root(index) for index in range(count)])
    if roots[source] != source:
        fail(f"{net_name}: the source node was merged away")
    unique, position = numpy.unique(roots, return_inverse=True)
    source_index = int(position[source])
    first = numpy.array([position[a] for a, b, g in network.edges], dtype=numpy.int64)
    second = numpy.array([position[b] for a, b, g in network.edges], dtype=numpy.int64)
    conductance = numpy.array([g for a, b, g in network.edges])
    keep = first != second
    first, second, conductance = first[keep], second[keep], conductance[keep]
    load = numpy.bincount(position, weights=numpy.array(network.load), minlength=len(unique))
    say(f"{net_name}: {len(unique) - 1} nodes, {len(conductance)} resistors, "
        f"{len(pin_boxes)} M7 pins as sources, {load.sum() * 1e3:.3f} mA of slice load")

    # Refuse nodes with no path to a source, which leave the system singular
    neighbours = [[] for _ in range(len(unique))]
    for a, b in zip(first.tolist(), second.tolist()):
        neighbours[a].append(b)
        neighbours[b].append(a)
    reached = numpy.zeros(len(unique), dtype=bool)
    reached[source_index] = True
    stack = [source_index]
    while stack:
        node = stack.pop()
        for other in neighbours[node]:
            if not reached[other]:
                reached[other] = True
                stack.append(other)
    if not reached.all():
        loose = numpy.nonzero(~reached)[0]
        fail(f"{net_name}: {len(loose)} nodes have no path to an M7 pin, so the network is singular")

    drop = solve(net_name, first, second, conductance, load, source_index)

    # Report the slice pin nodes
    node_drop = drop[position]
    rows = []
    for key, node in network.keys.items():
        if len(key) != 2 or shapes[key[0]]["slice"] is None:
            continue
        shape = shapes[key[0]]
        x = (shape["box"][0] + shape["box"][2]) / 2 / units
        rows.append((shape["slice"], shape["strap"], x, key[1] / units, node_drop[node]))
    rows.sort()
    with (out / f"{net_name}.nodes.csv").open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["slice", "strap", "x_um", "y_um", "drop_mv", "drop_pct"])
        for slice_name, strap, x, y, value in rows:
            writer.writerow([slice_name, strap, f"{x:.3f}", f"{y:.3f}", f"{value * 1e3:.4f}",
                             f"{100 * value / SUPPLY_VOLTS:.4f}"])

    # Report the via currents
    vias = []
    for record in via_records:
        a, b = record["nodes"]
        amps = abs(node_drop[a] - node_drop[b]) / record["ohms"]
        vias.append((amps, record))
    with (out / f"{net_name}.vias.csv").open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["via", "slice", "x_um", "y_um", "cuts", "current_ma"])
        for amps, record in sorted(vias, key=lambda item: -item[0]):
            writer.writerow([record["kind"], record["slice"] or "", f"{record['point'][0] / units:.3f}",
                             f"{record['point'][1] / units:.3f}", record["cuts"], f"{amps * 1e3:.4f}"])

    worst = {}
    for slice_name, strap, x, y, value in rows:
        if slice_name not in worst or value > worst[slice_name][3]:
            worst[slice_name] = (strap, x, y, value)
    for slice_name in slices:
        strap, x, y, value = worst[slice_name]
        amps, record = max((item for item in vias if item[1]["slice"] == slice_name), key=lambda item: item[0])
        say(f"{net_name}: {slice_name}: worst node ({x:.3f}, {y:.3f}) {value * 1e3:.3f} mV "
            f"{100 * value / SUPPLY_VOLTS:.3f}%, busiest V5 via ({record['point'][0] / units:.3f}, "
            f"{record['point'][1] / units:.3f}) {amps * 1e3:.3f} mA")
    for kind in ("V6", "V5"):
        amps, record = max((item for item in vias if item[1]["kind"] == kind), key=lambda item: item[0])
        say(f"{net_name}: busiest {kind} via ({record['point'][0] / units:.3f}, {record['point'][1] / units:.3f}) "
            f"{amps * 1e3:.3f} mA over {record['cuts']} cuts")
    slice_name, (strap, x, y, value) = max(worst.items(), key=lambda item: item[1][3])
    return {"slice": slice_name, "x": x, "y": y, "drop": value}


# Solve the grounded conductance system by conjugate gradients
# The source node is held at zero drop and each slice node sinks its load,
# so the solution is the drop below VDD, or the rise above VSS.
def solve(net_name, first, second, conductance, load, source_index):
    count = len(load)
    free = numpy.ones(count, dtype=bool)
    free[source_index] = False
    renumber = numpy.cumsum(free) - 1
    diagonal = numpy.bincount(first, weights=conductance, minlength=count) \
        + numpy.bincount(second, weights=conductance, minlength=count)
    inner = free[first] & free[second]
    row, column, weight = renumber[first[inner]], renumber[second[inner]], conductance[inner]
    diagonal = diagonal[free]
    right = load[free]
    size = len(right)

    def multiply(vector):
        result = diagonal * vector
        result -= numpy.bincount(row, weights=weight * vector[column], minlength=size)
        result -= numpy.bincount(column, weights=weight * vector[row], minlength=size)
        return result

    say(f"{net_name}: solving {size} unknowns")
    tolerance = 1e-12
    limit = 20 * size
    solution = numpy.zeros(size)
    residual = right.copy()
    preconditioned = residual / diagonal
    direction = preconditioned.copy()
    product = residual @ preconditioned
    norm = numpy.linalg.norm(right)
    iteration = 0
    while numpy.linalg.norm(residual) > tolerance * norm:
        if iteration >= limit:
            fail(f"{net_name}: the solve did not converge in {limit} iterations")
        step = multiply(direction)
        curvature = direction @ step
        if not curvature > 0:
            fail(f"{net_name}: the conductance matrix is singular or not positive")
        alpha = product / curvature
        solution += alpha * direction
        residual -= alpha * step
        preconditioned = residual / diagonal
        next_product = residual @ preconditioned
        direction = preconditioned + (next_product / product) * direction
        product = next_product
        iteration += 1
        if iteration % 2000 == 0:
            say(f"{net_name}: iteration {iteration}, residual {numpy.linalg.norm(residual) / norm:.2e}")

    # Check the answer against the matrix and the current balance
    error = numpy.linalg.norm(right - multiply(solution)) / norm
    drop = numpy.zeros(count)
    drop[free] = solution
    at_source = (first == source_index) | (second == source_index)
    fed = (conductance[at_source] * (drop[first[at_source]] + drop[second[at_source]])).sum()
    if not numpy.isfinite(solution).all() or error > 1e-9 or abs(fed - load.sum()) > 1e-6 * load.sum():
        fail(f"{net_name}: the solve is not consistent (residual {error:.2e}, "
             f"{fed * 1e3:.4f} mA fed against {load.sum() * 1e3:.4f} mA drawn)")
    say(f"{net_name}: solved in {iteration} iterations, residual {error:.1e}, "
        f"{fed * 1e3:.3f} mA from the M7 pins")
    return drop


def main():
    parser = argparse.ArgumentParser(description="Static drop of the slices' supply over the top's M5 to M7 grid")
    parser.add_argument("--dump", required=True, type=Path, help="supply geometry written by ir_slices.tcl")
    parser.add_argument("--lef", required=True, type=Path, help="slice LEF with the supply pins")
    parser.add_argument("--config", default=Path("signoff/opa_top.toml"), type=Path)
    parser.add_argument("--limits", default=Path("signoff/opa_top.limits.toml"), type=Path)
    parser.add_argument("--master", default="opa_slice")
    parser.add_argument("--step", default=0.54, type=float, help="longest piece of slice pin in um")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    # Read the power and the limit
    for path in (args.config, args.limits):
        if not path.is_file():
            fail(f"no file {path}")
    with args.config.open("rb") as handle:
        config = tomllib.load(handle)
    with args.limits.open("rb") as handle:
        limits = tomllib.load(handle)
    try:
        slice_mw = float(config["power"]["macro_mw"][args.master])
        limit_pct = float(limits["limits"]["ir_drop_pct"])
    except (KeyError, TypeError, ValueError):
        fail(f"{args.config} states no power.macro_mw.{args.master}, or {args.limits} no limits.ir_drop_pct")
    amps = slice_mw * 1e-3 / SUPPLY_VOLTS
    say(f"{args.master} draws {slice_mw} mW, {amps * 1e3:.3f} mA at {SUPPLY_VOLTS} V; limit {limit_pct}%")

    # Read the layout
    dump = read_dump(args.dump)
    units = dump["units"]
    slices = sorted(name for name, inst in dump["insts"].items() if inst["master"] == args.master)
    if not slices:
        fail(f"{args.dump} holds no instance of {args.master}")
    size, lef_pins = read_lef_supplies(args.lef, args.master)
    say(f"read {len(slices)} slices, {len(dump['nets'])} supply nets and the pins {', '.join(sorted(lef_pins))} "
        f"of {args.master}")
    args.out.mkdir(parents=True, exist_ok=True)

    # Place each slice's pins by net
    pin_net = {}
    for inst_name, pin, net_name in dump["supplies"]:
        pin_net[(inst_name, pin)] = net_name
    straps_by_net = {net_name: {} for net_name in dump["nets"]}
    for slice_name in slices:
        inst = dump["insts"][slice_name]
        if inst["orientation"] not in ORIENTATIONS:
            fail(f"{slice_name} is placed {inst['orientation']}, which turns its M5 pins across the M6 straps")
        box = inst["box"]
        if (box[2] - box[0], box[3] - box[1]) != tuple(round(value * units) for value in size):
            fail(f"{slice_name} is {box} in the layout, not the LEF's {size[0]} x {size[1]} um")
        for pin, rects in lef_pins.items():
            net_name = pin_net.get((slice_name, pin))
            if net_name not in straps_by_net:
                fail(f"{slice_name}/{pin} is on no supply net of the dump")
            placed = [place(strap, size, inst, units) for strap in merge_straps(pin, rects)]
            straps_by_net[net_name].setdefault(slice_name, []).extend(placed)
    for net_name in dump["nets"]:
        for slice_name in slices:
            if not straps_by_net[net_name].get(slice_name):
                fail(f"{slice_name} has no pin on {net_name}")
        say(f"{net_name}: {len(straps_by_net[net_name][slices[0]])} M5 pins per slice")

    # Solve each net
    # The slice pins are joined only through the top's M6 straps, so the
    # slice's own grid under them is left out. The top's own cells (about
    # 3 mW in all) are left out as well, so only the slices load the grid.
    results = {}
    for net_name, net in dump["nets"].items():
        results[net_name] = solve_net(net_name, net, slices, straps_by_net[net_name], amps, args.step, units, args.out)

    # Judge against the limit
    say("net   slice       worst node (um)       drop (mV)  drop (%)")
    for net_name, result in results.items():
        say(f"{net_name:5} {result['slice']:11} ({result['x']:8.3f}, {result['y']:8.3f})  "
            f"{result['drop'] * 1e3:9.3f}  {100 * result['drop'] / SUPPLY_VOLTS:8.3f}")
    net_name, result = max(results.items(), key=lambda item: item[1]["drop"])
    worst_pct = 100 * result["drop"] / SUPPLY_VOLTS
    say(f"worst: {net_name} {result['slice']} ({result['x']:.3f}, {result['y']:.3f}) {worst_pct:.3f}% "
        f"against {limit_pct}%, in {time.monotonic() - start:.1f} s")
    if worst_pct > limit_pct:
        fail(f"{net_name} drops {worst_pct:.3f}% at {result['slice']}, over the limit of {limit_pct}%")
    say("PASS")


if __name__ == "__main__":
    main()
