# Drive mask change description
#
# Run with: openroad -python -no_splash -exit scripts/eco_drive_mask.py
# ECO_DB (the release's final database), ECO_LEVEL, ECO_OUT (the JSON) and
# ECO_PLAN (a table of the chosen spares and their distances).

import json
import math
import os
import re
import sys

import odb

TAG = "eco_drive_mask"
BITS = 8
SPARE_NAME = re.compile(r"^spare_c(\d{2,3})_([a-z0-9]+)_(\d+)$")

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ECO_DB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
level = os.environ["ECO_LEVEL"]


def fail(message):
    print(f"{TAG}: {message}", flush=True)
    sys.exit(1)


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def inst(name):
    found = block.findInst(escaped(name))
    if found is None:
        fail(f"no instance {name}")
    return found


def centre(instance):
    box = instance.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def pin_net(instance, pin):
    iterm = instance.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        fail(f"{instance.getName()}/{pin} is not connected")
    return iterm.getNet().getName()


def output_pin(instance):
    for iterm in instance.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getMTerm().getName()
    fail(f"{instance.getName()} drives nothing")


def distance(one, other):
    return abs(one[0] - other[0]) + abs(one[1] - other[1])


# Find the release's registers and gates by what they do
def flop(pattern):
    matches = [candidate for candidate in block.getInsts() if re.fullmatch(pattern, candidate.getName())]
    if len(matches) != 1:
        fail(f"{len(matches)} instances match {pattern}")
    return matches[0]


address = {bit: flop(rf"u_access_bridge\.request_address\\\[{bit}\\\]\$_DFFE_PP_") for bit in (0, 1, 2)}
write = flop(r"u_access_bridge\.request_write\$_DFFE_PP_")
wdata = {bit: flop(rf"u_access_bridge\.request_wdata\\\[{bit}\\\]\$_DFFE_PP_") for bit in range(BITS)}
scratch = {bit: flop(rf"u_access_fabric\.scratch\\\[{bit}\\\]\$_SDFFE_PN0P_") for bit in range(32)}


# Loads of a net, as (instance, pin)
def loads(net_name):
    net = block.findNet(net_name)
    return [(iterm.getInst(), iterm.getMTerm().getName()) for iterm in net.getITerms() if iterm.isInputSignal()]


# Repair buffers split nets, so gates are found through them
def is_buffer(instance):
    return instance.getMaster().getName().startswith(("BUF", "HB")) and not instance.getName().startswith("spare_")


def sinks(net_name):
    found = []
    for instance, pin in loads(net_name):
        if is_buffer(instance):
            found += sinks(pin_net(instance, "Y"))
        else:
            found.append((instance, pin))
    return found


def source(net_name):
    net = block.findNet(net_name)
    for iterm in net.getITerms():
        if iterm.isOutputSignal() and is_buffer(iterm.getInst()):
            return source(pin_net(iterm.getInst(), "A"))
    return net_name


# Inverted outputs of the address and write registers, and the true values
# that the release's inverters make of them
def flop_out(instance):
    return pin_net(instance, output_pin(instance))


def inverter_of(net_name):
    for instance, pin in sinks(net_name):
        if instance.getMaster().getName().startswith("INV") and not instance.getName().startswith("spare_"):
            return pin_net(instance, "Y")
    fail(f"no inverter on {net_name}")


a0_n = flop_out(address[0])
a1_n = flop_out(address[1])
a2_n = flop_out(address[2])
a0 = inverter_of(a0_n)
a1 = inverter_of(a1_n)
a2 = inverter_of(a2_n)
write_n = flop_out(write)


# The register-access term of the scratch write: OR3 of request_address[15],
# the inverted request_valid and request_address[14], which feeds the OR5
# of the scratch hold enable
def gate_with_inputs(nets, master_prefix):
    candidates = None
    for net_name in nets:
        users = {instance.getName() for instance, _ in sinks(net_name)}
        candidates = users if candidates is None else candidates & users
    found = [block.findInst(name) for name in sorted(candidates or [])]
    found = [instance for instance in found if instance.getMaster().getName().startswith(master_prefix)]
    return found


# The scratch enable: AND5 and OR5 that take all three address bits
hold_gates = [gate for gate in gate_with_inputs([a2_n, a1, a0, write_n], "OR5")]
if len(hold_gates) != 1:
    fail(f"{len(hold_gates)} OR5 gates take the scratch hold terms")
hold_gate = hold_gates[0]
local_n = None
for iterm in hold_gate.getITerms():
    if iterm.isInputSignal() and source(iterm.getNet().getName()) not in (a2_n, a1, a0, write_n):
        local_n = iterm.getNet().getName()
if local_n is None:
    fail("no register-access term on the scratch hold gate")
clear = "u_access_bridge.core_clear"
if block.findNet(clear) is None:
    fail(f"no net {clear}")
reset_n = inverter_of(clear)


# The read multiplexer: the gate in which scratch[b] is ORed with the inverted
# request_address[2]
def or_partner_pins(master):
    if master.startswith("OR2"):
        return [("A", "B")]
    if master.startswith(("OA211", "OA21")):
        return [("A1", "A2")]
    if master.startswith(("OA22", "OA221", "OA222")):
        return [("A1", "A2"), ("B1", "B2"), ("C1", "C2")]
    return []


read_pairs = {}
for bit, instance in scratch.items():
    scratch_n = flop_out(instance)
    found = []
    for gate, pin in sinks(scratch_n):
        for pair in or_partner_pins(gate.getMaster().getName()):
            if pin in pair:
                other = pair[1] if pin == pair[0] else pair[0]
                if gate.findITerm(other) is not None and source(gate.findITerm(other).getNet().getName()) == a2_n:
                    found.append((gate, pin, other))
    if len(found) != 1:
        fail(f"scratch[{bit}]: {len(found)} read gates pair it with {a2_n}")
    read_pairs[bit] = found[0]


# Address ports as the host side's logic sees them, behind any input buffer
def port_net(name):
    bterm = block.findBTerm(name) or block.findBTerm(escaped(name))
    if bterm is None:
        fail(f"no port {name}")
    net = bterm.getNet()
    users = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(users) == 1 and users[0].getInst().getMaster().getName().startswith(("BUF", "HB")):
        return pin_net(users[0].getInst(), "Y")
    return net.getName()


# The register decode refuses word addresses 5 to 7 with (h2 | h3) & h4;
# moving h2's pin to h3 leaves 6 and 7
haddr = {bit: port_net(f"ahb_haddr[{bit}]") for bit in (2, 3, 4)}
decode = [gate for gate in gate_with_inputs([haddr[2], haddr[3], haddr[4]], "OA21")
          if source(pin_net(gate, "B")) == source(haddr[4])
          and {source(pin_net(gate, "A1")), source(pin_net(gate, "A2"))} == {source(haddr[2]), source(haddr[3])}]
if len(decode) != 1:
    fail(f"{len(decode)} OA21 gates decode word addresses 5 to 7")
decode_pin = "A1" if source(pin_net(decode[0], "A1")) == source(haddr[2]) else "A2"

# Slice streams: the net of each slice's drv_valid pin and its loads
slices = {}
for index in range(8):
    instance = inst(f"u_slice_{index}")
    net = pin_net(instance, f"drv_valid")
    slices[index] = (instance, net)


def slices_pin_at(index):
    for iterm in slices[index][0].getITerms():
        if iterm.getMTerm().getName() == "drv_valid":
            box = iterm.getBBox()
            return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
    fail(f"u_slice_{index} has no drv_valid pin")


REPEAT_UM = 60

# A weaker form counts as this much farther
PENALTY_UM = {("driver", "buf"): 25}

# Mask legs: the lowest rows of the north strip, the heights at which a
# channel cluster can split a leg, and how far from the leg it may lie
LEG_TOP_UM = 215
LEG_MIDDLE_UM = (60, 180)
MIDDLE_REACH_UM = 20
MOST_GAINED = 3

# Spares: free ones by kind, with their places
def tie_net(cluster):
    return f"spare_c{cluster}_lo"


spares = []
for instance in block.getInsts():
    match = SPARE_NAME.match(instance.getName())
    if not match:
        continue
    cluster, kind, _ = match.groups()
    if kind == "tie":
        continue
    free = True
    for iterm in instance.getITerms():
        net = iterm.getNet()
        if iterm.getSigType() in ("POWER", "GROUND") or iterm.getMTerm().getName() == "CLK":
            continue
        if iterm.isInputSignal() and (net is None or net.getName() != tie_net(cluster)):
            free = False
        if iterm.isOutputSignal() and net is not None:
            free = False
    if free:
        spares.append({"name": instance.getName(), "kind": kind, "at": centre(instance), "instance": instance})
print(f"{TAG}: {len(spares)} free spares", flush=True)


# A spare flop must hang on core_clk ahead of every clock gate
def on_core_clock(instance):
    net = instance.findITerm("CLK").getNet()
    for _ in range(40):
        if net is None:
            return False
        for bterm in net.getBTerms():
            return bterm.getName() == "core_clk"
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return False
        master = drivers[0].getInst().getMaster().getName()
        if not master.startswith(("BUF", "INV", "CKINV", "HB")):
            return False
        input_pin = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        net = input_pin[0].getNet()
    return False


used = set()
plan = []

# Equivalent forms of each function on the spare kinds
FORMS = {
    "nand": [("nand2", {"A": 0, "B": 1}), ("oai21", {"A1": 0, "A2": 0, "B": 1})],
    "nor": [("nor2", {"A": 0, "B": 1}), ("aoi21", {"A1": 0, "A2": 0, "B": 1})],
    "inv": [("inv", {"A": 0}), ("nand2", {"A": 0, "B": 0}), ("nor2", {"A": 0, "B": 0})],
    "and": [("mux", {"A1": 0, "A2": 1, "B1": "tie", "B2": "tie"})],
    "ao22": [("mux", {"A1": 0, "A2": 1, "B1": 2, "B2": 3})],
    "aoi21": [("aoi21", {"A1": 0, "A2": 1, "B": 2})],
    "oai21": [("oai21", {"A1": 0, "A2": 1, "B": 2})],
    "dff": [("dff", {"D": 0})],
    "drv": [("drv", {"A": 0})],
    "driver": [("drv", {"A": 0}), ("buf", {"A": 0})],
}
OUTPUT = {"dff": "QN"}


def nearest(function, target, taken, accept=None):
    best = None
    for kind, pins in FORMS[function]:
        for spare in spares:
            if spare["kind"] != kind or spare["name"] in used or spare["name"] in taken or (accept and not accept(spare)):
                continue
            cost = distance(spare["at"], target) + PENALTY_UM.get((function, kind), 0)
            if best is None or cost < best[0]:
                best = (cost, spare, pins)
    return best


def commit(found, inputs, output, why):
    cost, spare, pins = found
    used.add(spare["name"])
    connections = {pin: ("tie" if index == "tie" else inputs[index]) for pin, index in pins.items()}
    if output is not None:
        connections[OUTPUT.get(spare["kind"], "Y")] = output
    plan.append((why, spare["name"], spare["kind"], spare["at"], cost))
    return {"instance": spare["name"], "kind": spare["kind"], "pins": connections}, spare


def take(function, inputs, output, target, why, accept=None):
    found = nearest(function, target, set(), accept)
    if found is None:
        fail(f"no free spare for {function} ({why})")
    return commit(found, inputs, output, why)


# Take the cheapest of several ways to build one function: each a list of
# (function, inputs, output, why) at one target; returns the way's index
def take_cheapest(ways, target, label):
    best = None
    for index, way in enumerate(ways):
        taken = set()
        found = []
        for function, inputs, output, why in way:
            step = nearest(function, target, taken)
            if step is None:
                break
            taken.add(step[1]["name"])
            found.append(step)
        else:
            cost = sum(step[0] for step in found)
            if best is None or cost < best[0]:
                best = (cost, index, found)
    if best is None:
        fail(f"no free spares for {label}")
    _, index, found = best
    for step, (function, inputs, output, why) in zip(found, ways[index]):
        entry, _ = commit(step, inputs, output, why)
        entries.append(entry)
    return index


def place_of(name):
    return centre(inst(name)) if block.findInst(escaped(name)) else None


entries = []
new_nets = []
moves = []


def new_net(name):
    new_nets.append(name)
    return name


def mean(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


fabric_write_at = mean([centre(instance) for instance in wdata.values()])

# Mask flops, nearest the write data registers, given to the bits from west
# to east so that each mask's leg along the north strip stays short
flops = []
for bit in range(BITS):
    entry, spare = take("dff", ["drive_mask_d"], "drive_mask_n", fabric_write_at, f"mask flop",
                        accept=lambda spare: on_core_clock(spare["instance"]))
    flops.append((spare["at"][0], spare["name"], entry, spare))
flops.sort()
mask_q = {}
mask_at = {}
for bit, (_, name, entry, spare) in enumerate(flops):
    entry["pins"] = {"D": new_net(f"drive_mask_d_{bit}"), "QN": new_net(f"drive_mask_n_{bit}")}
    entries.append(entry)
    mask_q[bit] = f"drive_mask_n_{bit}"
    mask_at[bit] = spare["at"]
    print(f"{TAG}: mask bit {bit} in {name}", flush=True)
plan[:] = [row for row in plan if row[0] != "mask flop"] + \
    [(f"mask flop {bit}", name, "dff", spare["at"], distance(spare["at"], fabric_write_at))
     for bit, (_, name, entry, spare) in enumerate(flops)]

# Nets of a buffer tree, with the place of each net's driver
def tree(net_name):
    found = []
    pending = [source(net_name)]
    while pending:
        name = pending.pop()
        net = block.findNet(name)
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if drivers:
            found.append((name, centre(drivers[0])))
        for instance, _ in loads(name):
            if is_buffer(instance):
                pending.append(pin_net(instance, "Y"))
    return found


# The copy of a signal whose driver lies nearest a place, so that the new
# loads of a release net spread over its existing buffers
reset_copies = set()


def nearest_copy(net_name, at):
    name = min(tree(net_name), key=lambda entry: distance(entry[1], at))[0]
    reset_copies.add(name)
    return name


def one_gate(function, inputs, output, target, why):
    entry, spare = take(function, inputs, new_net(output), target, why)
    entries.append(entry)
    return spare["at"]


mask_centre = mean(list(mask_at.values()))
mask_far = {}

# A strong driver beside each mask flop takes the mask's far loads
first_at = {}
for bit in range(BITS):
    first_at[bit] = one_gate("drv", [mask_q[bit]], f"drive_mask_far_{bit}", mask_at[bit], f"mask {bit} driver")

# Write enable of DRIVE_MASK, select 5 of the register space, driven to the
# mask flops by two strong drivers
address_at = mean([centre(address[bit]) for bit in (0, 1, 2)] + [centre(write)])
one_gate("nand", [a2, a0], "drive_mask_sel_n", address_at, "write select")
one_gate("nor", ["drive_mask_sel_n", a1], "drive_mask_sel", address_at, "write select")
one_gate("nor", [write_n, local_n], "drive_mask_write", address_at, "register write")
one_gate("nand", ["drive_mask_sel", "drive_mask_write"], "drive_mask_strobe_n", address_at, "write strobe")
one_gate("inv", ["drive_mask_strobe_n"], "drive_mask_strobe", address_at, "write strobe")
one_gate("driver", ["drive_mask_strobe_n"], "drive_mask_load_n", mask_centre, "load driver")
one_gate("driver", ["drive_mask_strobe"], "drive_mask_load", mask_centre, "load driver")

# Next state of each mask flop: the write data, else the mask, and 0 in reset
# Either an AO22 of both terms and a NOR with the clear, or the AOI21 and
# OAI21 form that the release's SCRATCH register uses, on the inverted mask.
for bit in range(BITS):
    keep = f"drive_mask_keep_{bit}"
    true = f"drive_mask_{bit}"
    clear_near = nearest_copy(clear, mask_at[bit])
    reset_near = nearest_copy(reset_n, mask_at[bit])
    ways = [
        [("ao22", [flop_out(wdata[bit]), "drive_mask_load", mask_q[bit], "drive_mask_load_n"], keep, f"mask {bit} next state"),
         ("nor", [keep, clear_near], f"drive_mask_d_{bit}", f"mask {bit} reset")],
        [("inv", [mask_q[bit]], true, f"mask {bit} true"),
         ("oai21", [true, "drive_mask_load", reset_near], keep, f"mask {bit} hold or reset"),
         ("aoi21", [flop_out(wdata[bit]), "drive_mask_load", keep], f"drive_mask_d_{bit}", f"mask {bit} next state")],
    ]
    way = take_cheapest(ways, mask_at[bit], f"mask {bit} next state")
    new_net(keep)
    if way == 1:
        new_net(true)

# Read path: words 4 and 6 read SCRATCH, 5 and 7 the mask and zeros above
# bit 7. The word select comes from strong drivers among the read gates.
read_at = mean([centre(read_pairs[bit][0]) for bit in range(BITS)] + list(mask_at.values()))
one_gate("driver", [a0], "drive_mask_word", read_at, "read select driver")
one_gate("driver", [a0_n], "drive_mask_word_n", read_at, "read select driver")
upper = sorted(range(BITS, 32), key=lambda bit: centre(read_pairs[bit][0])[0])
halves = [upper[:len(upper) // 2], upper[len(upper) // 2:]]
pairs_at = mean([centre(read_pairs[bit][0]) for bit in upper])
one_gate("nand", [a2, "drive_mask_word_n"], "scratch_select_raw_n", pairs_at, "scratch select")
for half, bits in enumerate(halves):
    name = f"scratch_select_n_{half}"
    one_gate("driver", ["scratch_select_raw_n"], name, mean([centre(read_pairs[bit][0]) for bit in bits]),
             f"scratch select driver {half}")
    for bit in bits:
        gate, _, address_pin = read_pairs[bit]
        moves.append({"instance": gate.getName(), "pin": address_pin, "from": pin_net(gate, address_pin), "to": name})
for bit in range(BITS):
    gate, scratch_pin, _ = read_pairs[bit]
    name = new_net(f"drive_mask_read_{bit}")
    true = f"drive_mask_read_true_{bit}"
    either = f"drive_mask_read_scratch_{bit}"
    ways = [
        [("ao22", ["drive_mask_word", f"drive_mask_far_{bit}", "drive_mask_word_n", flop_out(scratch[bit])], name,
          f"mask {bit} read")],
        [("inv", [f"drive_mask_far_{bit}"], true, f"mask {bit} read true"),
         ("nand", ["drive_mask_word_n", flop_out(scratch[bit])], either, f"mask {bit} read scratch"),
         ("oai21", ["drive_mask_word_n", true, either], name, f"mask {bit} read")],
    ]
    if take_cheapest(ways, mean([centre(gate), mask_at[bit]]), f"mask {bit} read") == 1:
        new_net(true)
        new_net(either)
    moves.append({"instance": gate.getName(), "pin": scratch_pin, "from": pin_net(gate, scratch_pin), "to": name})

# Gate each stream at the input of its port buffer, after every other load
# of the stream, the sequencer's watch of slice 0 among them
gates_at = {}
for index in range(BITS):
    port = f"drv_valid[{index}]"
    drivers = [iterm for iterm in block.findBTerm(port).getNet().getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1 or not is_buffer(drivers[0].getInst()):
        fail(f"the port {port} is not driven by a buffer")
    port_buffer = drivers[0].getInst()
    stream = pin_net(port_buffer, "A")
    if source(stream) != source(slices[index][1]):
        fail(f"the buffer of {port} does not take slice {index}'s stream")
    gated = f"drive_valid_gated_{index}"
    gates_at[index] = one_gate("and", [stream, f"drive_mask_leg_{index}"], gated, centre(port_buffer), f"stream {index} gate")
    moves.append({"instance": port_buffer.getName(), "pin": "A", "from": stream, "to": gated})

# Carry each mask down to its stream's gate: over the gate from the north
# strip's lowest rows, and through a driver at mid height where a cluster
# lies within a channel's reach of the leg
for bit in range(BITS):
    leg = f"drive_mask_far_{bit}"
    if abs(gates_at[bit][0] - first_at[bit][0]) > REPEAT_UM:
        one_gate("drv", [leg], f"drive_mask_south_{bit}", (gates_at[bit][0], LEG_TOP_UM),
                 f"mask {bit} driver over slice {bit}")
        leg = f"drive_mask_south_{bit}"
    middle = [spare for spare in spares if spare["kind"] == "drv" and spare["name"] not in used
              and abs(spare["at"][0] - gates_at[bit][0]) < MIDDLE_REACH_UM and LEG_MIDDLE_UM[0] < spare["at"][1] < LEG_MIDDLE_UM[1]]
    if middle:
        names = {spare["name"] for spare in middle}
        entry, _ = take("drv", [leg], new_net(f"drive_mask_middle_{bit}"), (gates_at[bit][0], sum(LEG_MIDDLE_UM) / 2),
                        f"mask {bit} driver at mid height", accept=lambda spare: spare["name"] in names)
        entries.append(entry)
        leg = f"drive_mask_middle_{bit}"
    mask_far[bit] = leg

# Give each stream gate the end of its mask's leg
for entry in entries:
    for pin, net_name in entry["pins"].items():
        match = re.fullmatch(r"drive_mask_leg_(\d)", net_name)
        if match:
            entry["pins"][pin] = mask_far[int(match.group(1))]

# Register decode of the host side: word address 5 is a register
moves.append({"instance": decode[0].getName(), "pin": decode_pin, "from": pin_net(decode[0], decode_pin), "to": haddr[3]})

# Reserve for the stage's repair: the nearest strong driver and buffer to
# each mask flop and each stream gate
reserve = []
for at in list(mask_at.values()) + list(gates_at.values()):
    for kind in ("drv", "buf"):
        free = [spare for spare in spares if spare["kind"] == kind and spare["name"] not in used]
        if free:
            nearest = min(free, key=lambda spare: distance(spare["at"], at))
            used.add(nearest["name"])
            reserve.append(nearest["name"])

# Count the loads that each release net gains; a few at most, since the
# new logic reaches far nets through its own drivers, and one per mask bit
# on a branch of the reset tree
gained = {}
for entry in entries:
    for pin, net_name in entry["pins"].items():
        if pin not in ("Y", "QN") and net_name != "tie" and net_name not in new_nets:
            gained[net_name] = gained.get(net_name, 0) + 1
for net_name, count in sorted(gained.items(), key=lambda item: -item[1]):
    print(f"{TAG}: release net {net_name} gains {count} loads", flush=True)
    if count > (BITS if net_name in reset_copies else MOST_GAINED):
        fail(f"release net {net_name} gains {count} loads, more than {MOST_GAINED}")

description = {
    "level": level,
    "release": "1.2",
    "patch": "eco/drive_mask.patch",
    "title": "Release 1.3: DRIVE_MASK at 0x00014 holds chosen drive-code streams off at the ports "
             "(generated by scripts/eco_drive_mask.py)",
    "new_nets": new_nets,
    "spares": entries,
    "moves": moves,
    "reserve": reserve,
}
with open(os.environ["ECO_OUT"], "w") as handle:
    json.dump(description, handle, indent=2)
    handle.write("\n")
with open(os.environ["ECO_PLAN"], "w") as handle:
    handle.write(f"# generated by scripts/eco_drive_mask.py from {os.path.basename(os.path.dirname(os.environ['ECO_DB']))}"
                 f"/{os.path.basename(os.environ['ECO_DB'])} of release 1.2\n")
    handle.write("use\tspare\tkind\tx_um\ty_um\tdistance_um\n")
    for why, name, kind, at, cost in plan:
        handle.write(f"{why}\t{name}\t{kind}\t{at[0]:.1f}\t{at[1]:.1f}\t{cost:.1f}\n")
print(f"{TAG}: {len(entries)} spares, {len(moves)} moved pins, {len(new_nets)} new nets; "
      f"farthest spare {max(cost for *_, cost in plan):.1f} um from its target", flush=True)
