#!/usr/bin/env python3
# Floorplan and scan target check

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, whose Python has the database module
    os.execvp("openroad", ["openroad", "-python", "-exit", *sys.argv])

UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 1.0
CHANNEL_MAX_UM = 12.0
ASPECT_RANGE = (1.8, 2.2)
CLOCK_CENTRE_TOLERANCE_UM = 1.0
SLICE_COUNT = 8
SLICE_GRID_UM = (0.432, 2.16)

# Edge and pin layer of every port, first match wins
PIN_PLAN = {
    "slice": [
        ("halo_w_*", "west", "M4"),
        ("halo_e_*", "east", "M4"),
        ("drv_*", "south", "M5"),
        ("*", "north", "M5"),
    ],
    "top": [
        ("rx_in_*", "west", "M6"),
        ("rx_out_*", "east", "M6"),
        ("drv_*", "south", "M5"),
        ("*", "north", "M5"),
    ],
}

LIMITS = {
    "slice": "signoff/opa_slice.limits.toml",
    "top": "signoff/opa_top.limits.toml",
}

SETTINGS = {
    "slice": ["floorplan(utilization)", "floorplan(macro_halo)", "place(routing_layers)"],
    "top": ["floorplan(slice_halo)", "floorplan(channel_max)", "place(routing_layers)"],
}

# Settings that a level may leave out, with their default
OPTIONAL_SETTINGS = {"scan(exclude)": []}

SETTINGS_READER = """
if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }
source [lindex $argv 0]
foreach name [lrange $argv 1 end] {
  if {[info exists $name]} { puts "$name\\t[set $name]" }
}
"""


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, faults, summary):
        if faults:
            self.failed += 1
            count = f"{len(faults)} fault" + ("s" if len(faults) > 1 else "")
            print(f"FAIL {name}: {count}; {summary}", flush=True)
            for fault in faults[:20]:
                print(f"       {fault}", flush=True)
            if len(faults) > 20:
                print(f"       ... and {len(faults) - 20} more", flush=True)
        else:
            self.passed += 1
            print(f"PASS {name}: {summary}", flush=True)


def read_settings(config, names):
    if not os.path.isfile(config):
        raise RuntimeError(f"{config} does not exist")
    result = subprocess.run(["tclsh", "/dev/stdin", config, *names, *OPTIONAL_SETTINGS], input=SETTINGS_READER,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"cannot read {config}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.split()
    missing = [name for name in names if name not in settings]
    if missing:
        raise RuntimeError(f"{config} lacks {', '.join(missing)}")
    for name, default in OPTIONAL_SETTINGS.items():
        settings.setdefault(name, default)
    return settings


def load(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None:
        raise RuntimeError(f"{path} holds no design")
    return database, database.getChip().getBlock()


def microns(value, block):
    return value / block.getDbUnitsPerMicron()


def physical_only(master):
    return master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL") or master.getType().startswith("ENDCAP")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_tuple(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def port_plan(level, name):
    for pattern, edge, layer in PIN_PLAN[level]:
        if fnmatch.fnmatchcase(name, pattern):
            return edge, layer
    raise RuntimeError(f"no plan for port {name}")


# Cells and macros over the core, as placement starts
def check_utilization(report, block, settings):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    cells = 0
    physical = 0
    macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macros += area
        elif physical_only(master):
            physical += area
        else:
            cells += area
    measured = 100.0 * (cells + macros) / core_area
    with_taps = 100.0 * (cells + macros + physical) / core_area
    faults = []
    if abs(measured - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        faults.append(f"{measured:.2f}% against {UTILIZATION_PCT:.0f}% +/- {UTILIZATION_TOLERANCE_PCT:.0f}")
    setting = float(settings["floorplan(utilization)"][0])
    if abs(100.0 * setting - UTILIZATION_PCT) > 1e-6:
        faults.append(f"floorplan(utilization) is {setting}, not {UTILIZATION_PCT / 100:.2f}")
    report.item("utilization", faults, f"{measured:.2f}% of the core ({with_taps:.2f}% with taps)")


# No standard cell inside a macro's keep-out
def check_keepouts(report, block, halo_um, label):
    halo_x = round(halo_um[0] * block.getDbUnitsPerMicron())
    halo_y = round(halo_um[1] * block.getDbUnitsPerMicron())
    faults = []
    if halo_x <= 0 or halo_y <= 0:
        faults.append(f"keep-out {halo_um} is not positive")
    zones = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            x0, y0, x1, y1 = box_tuple(inst.getBBox())
            zones.append((inst.getName(), (x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y)))
    if not zones:
        faults.append("no macro found")
    cells = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cells += 1
        box = box_tuple(inst.getBBox())
        for name, zone in zones:
            if overlaps(box, zone):
                faults.append(f"{inst.getName()} ({inst.getMaster().getName()}) lies within the keep-out of {name}")
    report.item("keep-outs", faults,
                f"{cells} placed cells against keep-outs of {halo_um[0]} x {halo_um[1]} um around {len(zones)} {label}")


# Every port on its planned edge and layer, centred on a track
def check_pins(report, block, tech, level):
    die = block.getDieArea()
    tracks = {}
    for layer in tech.getLayers():
        grid = block.findTrackGrid(layer)
        if grid is not None:
            tracks[layer.getName()] = (set(grid.getGridX()), set(grid.getGridY()))
    side_faults = []
    track_faults = []
    positions = {}
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edge, layer_name = port_plan(level, name)
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            side_faults.append(f"{name} has no pin shape")
            continue
        count += 1
        box = boxes[0]
        layer = box.getTechLayer()
        found = []
        if box.xMin() == die.xMin():
            found.append("west")
        if box.xMax() == die.xMax():
            found.append("east")
        if box.yMin() == die.yMin():
            found.append("south")
        if box.yMax() == die.yMax():
            found.append("north")
        if edge not in found:
            side_faults.append(f"{name} is on {'/'.join(found) or 'no edge'}, planned {edge}")
        if layer.getName() != layer_name:
            side_faults.append(f"{name} is on {layer.getName()}, planned {layer_name}")
        centre_x = (box.xMin() + box.xMax()) // 2
        centre_y = (box.yMin() + box.yMax()) // 2
        positions[name] = (centre_x, centre_y)
        grid_x, grid_y = tracks.get(layer.getName(), (set(), set()))
        along = centre_x if layer.getDirection() == "VERTICAL" else centre_y
        on_grid = grid_x if layer.getDirection() == "VERTICAL" else grid_y
        if along not in on_grid:
            track_faults.append(f"{name} at {microns(along, block):.3f} um is off the {layer.getName()} tracks")
    report.item("pin sides", side_faults, f"{count} ports against their planned edges and layers")
    report.item("pins on tracks", track_faults, f"{count} port centres against the tracks of their layers")
    return positions


# Halo links run straight, and core_clk sits at the middle of the north edge
def check_slice_pin_order(report, block, positions):
    faults = []
    pairs = 0
    pattern = re.compile(r"^halo_e_(in|out)_(\w+)\[(\d+)\]$")
    for name, (x, y) in positions.items():
        match = pattern.match(name)
        if not match:
            continue
        direction = "out" if match.group(1) == "in" else "in"
        partner = f"halo_w_{direction}_{match.group(2)}[{match.group(3)}]"
        if partner not in positions:
            faults.append(f"{name} has no partner {partner}")
        elif positions[partner][1] != y:
            faults.append(f"{name} at y {microns(y, block):.3f} um, {partner} at {microns(positions[partner][1], block):.3f} um")
        pairs += 1
    if pairs == 0:
        faults.append("no east halo port found")
    die = block.getDieArea()
    if "core_clk" not in positions:
        faults.append("core_clk has no pin")
    else:
        offset = microns(positions["core_clk"][0] - (die.xMin() + die.xMax()) / 2, block)
        if abs(offset) > CLOCK_CENTRE_TOLERANCE_UM:
            faults.append(f"core_clk is {offset:+.3f} um from the middle of the north edge")
    report.item("pin order", faults, f"{pairs} east halo ports against their west partners, core_clk against the middle")


# The slice outline lies on the common grid of rows, sites and M4/M5 tracks
def check_slice_outline(report, block):
    die = block.getDieArea()
    faults = []
    for size, step, label in ((die.dx(), SLICE_GRID_UM[0], "width"), (die.dy(), SLICE_GRID_UM[1], "height")):
        step_dbu = round(step * block.getDbUnitsPerMicron())
        if size % step_dbu:
            faults.append(f"{label} {microns(size, block):.3f} um is not a multiple of {step} um")
    report.item("outline grid", faults, f"{microns(die.dx(), block):.3f} x {microns(die.dy(), block):.3f} um")


# SRAMs placed, unrotated, with their pins towards the logic
def check_sram_orientation(report, block):
    core = block.getCoreArea()
    faults = []
    count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        count += 1
        name = inst.getName()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            faults.append(f"{name} is {inst.getPlacementStatus()}")
        orient = inst.getOrient()
        if orient not in ("R0", "MX", "MY", "R180"):
            faults.append(f"{name} is turned {orient}, which puts its pins across the M4 tracks")
        x0, y0, x1, y1 = box_tuple(inst.getBBox())
        pin_x = []
        transform = inst.getTransform()
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in iterm.getMTerm().getMPins():
                for shape in mpin.getGeometry():
                    point = odb.Point((shape.xMin() + shape.xMax()) // 2, (shape.yMin() + shape.yMax()) // 2)
                    transform.apply(point)
                    pin_x.append(point.getX())
        if not pin_x:
            faults.append(f"{name} has no signal pin")
            continue
        pins_west = sum(pin_x) / len(pin_x) < (x0 + x1) / 2
        facing_gap = x0 - core.xMin() if pins_west else core.xMax() - x1
        back_gap = core.xMax() - x1 if pins_west else x0 - core.xMin()
        if facing_gap <= back_gap:
            side = "west" if pins_west else "east"
            faults.append(f"{name} ({orient}) has its pins on its {side} side, towards the nearer core edge")
    if count == 0:
        faults.append("no SRAM found")
    report.item("macro orientation", faults, f"{count} SRAMs, their orientation and the side of their pins")


# Slices in one row, west to east, in R0, with narrow channels on the track grid
def check_slice_row(report, block, tech):
    slices = [inst for inst in block.getInsts() if inst.getMaster().getName() == "opa_slice"]
    faults = []
    if len(slices) != SLICE_COUNT:
        faults.append(f"{len(slices)} slices, not {SLICE_COUNT}")
    slices.sort(key=lambda inst: inst.getBBox().xMin())
    expected = [f"u_slice_{index}" for index in range(len(slices))]
    if [inst.getName() for inst in slices] != expected:
        faults.append(f"west to east the slices are {[inst.getName() for inst in slices]}")
    channels = []
    for inst in slices:
        if inst.getOrient() != "R0":
            faults.append(f"{inst.getName()} is placed {inst.getOrient()}, not R0")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            faults.append(f"{inst.getName()} is {inst.getPlacementStatus()}")
        if inst.getBBox().yMin() != slices[0].getBBox().yMin():
            faults.append(f"{inst.getName()} is not in the row of {slices[0].getName()}")
    for west, east in zip(slices, slices[1:]):
        width = microns(east.getBBox().xMin() - west.getBBox().xMax(), block)
        channels.append(width)
        if width <= 0 or width > CHANNEL_MAX_UM + 1e-6:
            faults.append(f"channel between {west.getName()} and {east.getName()} is {width:.3f} um")
    report.item("slice row", faults,
                f"{len(slices)} slices, channels {min(channels, default=0):.3f} to {max(channels, default=0):.3f} um")

    # Every slice pin on a track of the top
    track_faults = []
    checked = 0
    grids = {}
    for name in ("M4", "M5"):
        layer = tech.findLayer(name)
        grid = block.findTrackGrid(layer)
        if grid is None:
            track_faults.append(f"the top has no {name} tracks")
            continue
        grids[name] = (layer.getDirection(), set(grid.getGridX()), set(grid.getGridY()))
    for inst in slices:
        transform = inst.getTransform()
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in iterm.getMTerm().getMPins():
                for shape in mpin.getGeometry():
                    layer = shape.getTechLayer()
                    if layer is None or layer.getName() not in grids:
                        continue
                    direction, grid_x, grid_y = grids[layer.getName()]
                    point = odb.Point((shape.xMin() + shape.xMax()) // 2, (shape.yMin() + shape.yMax()) // 2)
                    transform.apply(point)
                    checked += 1
                    along = point.getX() if direction == "VERTICAL" else point.getY()
                    if along not in (grid_x if direction == "VERTICAL" else grid_y):
                        track_faults.append(f"{inst.getName()}/{iterm.getMTerm().getName()} at {microns(along, block):.3f} um "
                                            f"is off the top's {layer.getName()} tracks")
    if checked == 0:
        track_faults.append("no slice pin on M4 or M5 found")
    report.item("slice pins on top tracks", track_faults, f"{checked} slice pin shapes against the top's tracks")


def check_aspect(report, block):
    die = block.getDieArea()
    ratio = die.dx() / die.dy()
    faults = []
    if not ASPECT_RANGE[0] <= ratio <= ASPECT_RANGE[1]:
        faults.append(f"{ratio:.3f} is outside {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}")
    report.item("aspect", faults, f"{microns(die.dx(), block):.3f} x {microns(die.dy(), block):.3f} um, {ratio:.3f} : 1")


# Routing and supply layers within the specification's
def check_layers(report, block, tech, settings, limits):
    routing = limits.get("routing", {})
    faults = []
    top_name = routing.get("top_layer")
    supply_name = routing.get("top_supply_layer")
    if top_name is None or supply_name is None:
        raise RuntimeError("the limits give no [routing] top_layer and top_supply_layer")
    top_level = tech.findLayer(top_name).getRoutingLevel()
    supply_level = tech.findLayer(supply_name).getRoutingLevel()
    flow_top = settings["place(routing_layers)"][-1]
    if tech.findLayer(flow_top) is None or tech.findLayer(flow_top).getRoutingLevel() != top_level:
        faults.append(f"the flow routes up to {flow_top}, the specification up to {top_name}")
    stored = block.getMaxRoutingLayer()
    if stored >= 0 and stored > top_level:
        faults.append(f"the database allows routing up to level {stored}, above {top_name}")
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                limit = supply_level if bterm.getSigType() in ("POWER", "GROUND") else top_level
                if layer is not None and layer.getRoutingLevel() > limit:
                    faults.append(f"pin {bterm.getName()} is on {layer.getName()}")
    supply_wires = 0
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                supply_wires += 1
                layer = box.getTechLayer()
                if not box.isVia() and layer is not None and layer.getRoutingLevel() > supply_level:
                    faults.append(f"{net.getName()} has a wire on {layer.getName()}")
                    break
    stored_text = "not stored" if stored < 0 else f"level {stored}"
    report.item("routing layers", faults,
                f"signals up to {top_name} (flow {flow_top}, database {stored_text}), {supply_wires} supply shapes up to {supply_name}")


# Every flop a scan flop but the synchronizer stages, the spare flops and
# the flops with an asynchronous set or reset, which the flow keeps out
def check_scan(report, block, settings):
    excluded = settings["scan(exclude)"]
    faults = []
    scan = 0
    kept = 0
    spares = 0
    stitched = 0
    asynchronous = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or not re.match(r"^(DFF|SDF|ASYNC|DHL|DLL)", name):
            continue
        if name.startswith("SDF"):
            scan += 1
            scan_in = inst.findITerm("SI").getNet()
            data = inst.findITerm("D").getNet()
            if scan_in is not None and scan_in != data:
                stitched += 1
        elif any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in excluded):
            kept += 1
        elif inst.getName().startswith("spare_"):
            spares += 1
        elif master.findMTerm("RESETN") is not None or master.findMTerm("SETN") is not None:
            asynchronous.append(inst.getName())
        else:
            faults.append(f"{inst.getName()} is still {name}")
    if scan == 0:
        faults.append("no scan flop found")
    named = f" ({', '.join(sorted(asynchronous))})" if asynchronous else ""
    report.item("scan flops", faults,
                f"{scan} scan flops ({stitched} stitched), {kept} synchronizer stages, {spares} spare flops "
                f"and {len(asynchronous)} flops with an asynchronous set or reset{named} kept out of the chains")


def main():
    parser = argparse.ArgumentParser(description="Hold a floorplan to the floorplan and scan targets.")
    parser.add_argument("level", choices=["slice", "top"])
    parser.add_argument("--config", required=True, help="the level's flow settings")
    parser.add_argument("--floorplan", required=True, help="the database that placement starts from")
    parser.add_argument("--placed", help="the database after global placement (slice)")
    arguments = parser.parse_args(sys.argv[1:])

    report = Report()
    try:
        level = arguments.level
        print(f"check_floorplan: {level}, settings {arguments.config}", flush=True)
        settings = read_settings(arguments.config, SETTINGS[level])
        with open(LIMITS[level], "rb") as handle:
            limits = tomllib.load(handle)

        print(f"check_floorplan: reading {arguments.floorplan}", flush=True)
        database, block = load(arguments.floorplan)
        if level == "slice":
            if not arguments.placed:
                raise RuntimeError("the slice check needs --placed")
            check_utilization(report, block, settings)
        if arguments.placed:
            print(f"check_floorplan: reading {arguments.placed}", flush=True)
            database, block = load(arguments.placed)
        tech = database.getTech()

        positions = check_pins(report, block, tech, level)
        if level == "slice":
            check_slice_pin_order(report, block, positions)
            check_slice_outline(report, block)
            check_keepouts(report, block, [float(value) for value in settings["floorplan(macro_halo)"]], "SRAMs")
            check_sram_orientation(report, block)
        else:
            halo = float(settings["floorplan(slice_halo)"][0])
            if float(settings["floorplan(channel_max)"][0]) > CHANNEL_MAX_UM:
                report.item("channel setting", [f"floorplan(channel_max) exceeds {CHANNEL_MAX_UM} um"], "")
            check_slice_row(report, block, tech)
            check_keepouts(report, block, [halo, halo], "slices")
            check_aspect(report, block)
        check_layers(report, block, tech, settings, limits)
        check_scan(report, block, settings)
    except Exception as error:
        report.item("run", [str(error)], "the check could not run")

    print(f"check_floorplan: {report.passed} passed, {report.failed} failed", flush=True)
    sys.stdout.flush()
    os._exit(1 if report.failed else 0)


main()
