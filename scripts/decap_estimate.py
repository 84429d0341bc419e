# Decap leakage and capacitance at SS

import argparse
import gzip
import json
import math
import os
import re
import subprocess
import sys
from pathlib import Path

import decap_cells as cells

OUT = Path("build/decap_estimate")
MODELS = Path("/opt/pdk/asap7/models/ngspice/7nm_SS.pm")
KIT_OSDI = Path("/opt/pdk/asap7/models/osdi/bsimcmg.osdi")
LIBERTY = Path(os.path.expandvars("$FLOW_HOME/platforms/asap7/lib/NLDM"))
SUPPLY = 0.63
TEMPERATURE = 100
STEP = 0.01
VT_NAME = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
NUMBER = r"([-+]?\d+\.?\d*(?:[eE][-+]?\d+)?)"


def run(deck_path, text, needed_time=None):
    deck_path.write_text(text)
    # Hold ngspice to two threads
    done = subprocess.run(["ngspice", "-b", str(deck_path)], capture_output=True, text=True,
                          env=os.environ | {"OMP_NUM_THREADS": "2"})
    log = done.stdout + done.stderr
    deck_path.with_suffix(".log").write_text(log)
    # ngspice often stalls on the supply branch at the very end of a transient. Accept that only past
    # the window that the measures read, and only when the measures are there.
    stall = re.search(r"Timestep too small; time = " + NUMBER, log)
    accepted = bool(stall and needed_time is not None and float(stall.group(1)) >= needed_time)
    if accepted:
        log = re.sub(r"^.*(Timestep too small|tran simulation\(s\) aborted|incomplete or empty netlist).*$", "", log, flags=re.M)
    if (done.returncode != 0 and not accepted) or re.search(r"^\s*Error|fatal|singular|aborted|too small", log, re.I | re.M):
        errors = [line for line in log.splitlines() if re.search(r"error|fatal|singular|abort|too small", line, re.I)]
        raise RuntimeError(f"ngspice failed on {deck_path.name}: {errors[:5]}")
    return log


def value(log, name):
    found = re.findall(rf"^{re.escape(name)}\s*=\s*{NUMBER}", log, re.M)
    if not found:
        raise RuntimeError(f"no {name} in the ngspice output")
    return float(found[-1])


def bench(cell, flavour, osdi, folder, input_level=None):
    """Leakage, capacitance by AC and by a ramp, and the state after power-up, of one cell."""
    netlist, gates = cells.netlist(cell, flavour)
    ports = "0 vdd" + (" a y" if input_level is not None else "")
    stimulus = f"va a 0 dc {input_level * SUPPLY} ac 0\n" if input_level is not None else ""
    head = f"""* {cell} at SS {SUPPLY} V {TEMPERATURE} C
.include {MODELS}
{netlist}
.temp {TEMPERATURE}
.options abstol=1e-12 gmin=1e-15
x1 {ports} {cell}
{stimulus}"""
    tag = f"{cell}" + (f"_A{input_level}" if input_level is not None else "")
    result = {"cell": cell, "flavour": flavour, "transistors": len(gates["n"]) + len(gates["p"]), "input": input_level, "osdi": str(osdi)}

    # measure leakage and small-signal capacitance at the operating point
    input_lines = "let gate = -i(va)\nprint gate\n" if input_level is not None else ""

    # Tighten the tolerances for the operating point only: the transients stall on the supply branch with them.
    ac_deck = head + f"""vdd vdd 0 dc {SUPPLY} ac 1
.options reltol=1e-6 abstol=1e-15
.control
pre_osdi {osdi}
op
let leak = -i(vdd)
print leak
{input_lines}ac dec 1 1e6 1e10
let cap = imag(-i(vdd))/(2*pi*frequency)
print frequency cap
.endc
.end
"""
    log = run(folder / f"{tag}_ac.sp", ac_deck)
    result["leak_a"] = value(log, "leak")
    if input_level is not None:
        result["input_current_a"] = value(log, "gate")
    caps = [(float(f), float(c)) for f, c in re.findall(rf"^\d+\s+{NUMBER}\s+{NUMBER},", log, re.M)]
    result["cap_ac_f"] = {f"{f:.0e}": c for f, c in caps}

    # raise the supply by a small step and integrate the charge, less the leakage
    ramp_deck = head + f"""vdd vdd 0 pwl(0 {SUPPLY} 20p {SUPPLY} 120p {SUPPLY + STEP} 600p {SUPPLY + STEP})
.control
pre_osdi {osdi}
tran 0.2p 650p
meas tran charge integ i(vdd) from=0 to=600p
meas tran idd_end find i(vdd) at=600p
meas tran idd_start find i(vdd) at=10p
.endc
.end
"""
    log = run(folder / f"{tag}_ramp.sp", ramp_deck, 600e-12)
    charge = -value(log, "charge")
    start, end = -value(log, "idd_start"), -value(log, "idd_end")
    leak_charge = start * 20e-12 + (start + end) / 2 * 100e-12 + end * 480e-12
    result["cap_ramp"] = (charge - leak_charge) / STEP

    # power up from zero and check the state that the cell settles in
    if cell.startswith("DECAP"):
        probes = "".join(f"meas tran v_{kind}_{index} find v(x1.{node}) at=40n\n"
                         for kind in "np" for index, node in enumerate(gates[kind]))
        up_deck = head + f"""vdd vdd 0 pwl(0 0 1n {SUPPLY} 45n {SUPPLY})
.control
pre_osdi {osdi}
tran 10p 45n uic
meas tran idd_end find i(vdd) at=40n
{probes}.endc
.end
"""
        log = run(folder / f"{tag}_powerup.sp", up_deck, 40e-9)
        result["leak_after_powerup_a"] = -value(log, "idd_end")
        result["nmos_gate_v"] = [value(log, f"v_n_{index}") for index in range(len(gates["n"]))]
        result["pmos_gate_v"] = [value(log, f"v_p_{index}") for index in range(len(gates["p"]))]

    # input capacitance of a logic cell, for the check against Liberty
    if input_level is not None:
        pin_deck = head.replace(f"va a 0 dc {input_level * SUPPLY} ac 0", f"va a 0 dc {input_level * SUPPLY} ac 1") + \
            f"""vdd vdd 0 dc {SUPPLY}
.control
pre_osdi {osdi}
ac lin 1 1e8 1e8
let cin = imag(-i(va))/(2*pi*frequency)
print cin
.endc
.end
"""
        log = run(folder / f"{tag}_pin.sp", pin_deck)
        result["cap_pin_a"] = value(log, "cin")
    return result


def liberty_leakage(cell, flavour):
    """Leakage of a cell in pW per state and its default, from the SS Liberty of its group."""
    name = f"asap7sc7p5t_INVBUF_{VT_NAME[flavour]}_SS_nldm_220122.lib.gz"
    text = gzip.open(LIBERTY / name, "rt").read()
    start = text.index(f"cell ({cell})")
    body = text[start:text.index("\n    pin (", start)]
    unit = re.search(r'leakage_power_unit\s*:\s*"([^"]+)"', text).group(1)
    states = {}
    for block in re.findall(r"leakage_power \(\) \{(.*?)\}", body, re.S):
        if "related_pg_pin : VDD" not in block:
            continue
        when = re.search(r'when : "([^"]+)"', block)
        states[when.group(1) if when else "default"] = float(re.search(r"value : " + NUMBER, block).group(1))
    pin = text[text.index("pin (A)", start):]
    capacitance = float(re.search(r"capacitance : " + NUMBER, pin).group(1))
    return {"file": name, "unit": unit, "states_pw": states, "pin_a_ff": capacitance}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--osdi", default=str(KIT_OSDI), help="compiled BSIM-CMG model")
    parser.add_argument("--tag", default="kit_osdi")
    arguments = parser.parse_args()
    osdi = Path(arguments.osdi)
    if not osdi.is_file():
        sys.exit(f"no compiled model at {osdi}")
    results = []
    folder = OUT / f"runs_{arguments.tag}"
    folder.mkdir(parents=True, exist_ok=True)

    # simulate the decap cells
    for flavour in ("L", "R", "SL"):
        for size in ("DECAPx10", "DECAPx1"):
            cell = f"{size}_ASAP7_75t_{flavour}"
            print(f"simulating {cell}", flush=True)
            results.append(bench(cell, flavour, osdi, folder))

    # simulate the inverter in both input states, against its Liberty figures
    for flavour in ("L", "R", "SL"):
        cell = f"INVx1_ASAP7_75t_{flavour}"
        for level in (0, 1):
            print(f"simulating {cell} with A={level}", flush=True)
            entry = bench(cell, flavour, osdi, folder, level)
            entry["liberty"] = liberty_leakage(cell, flavour)
            results.append(entry)

    # write the results and a table
    (OUT / f"results_{arguments.tag}.json").write_text(json.dumps(results, indent=1))
    lines = [f"{'cell':24s} {'A':>2s} {'leak nA':>9s} {'leak nW':>9s} {'C ac 1MHz fF':>13s} {'C ac 1GHz fF':>13s} "
             f"{'C ramp fF':>10s} {'Liberty nW':>11s} {'sim/Lib':>8s} {'Cin fF':>7s} {'Lib Cin':>8s}"]
    for entry in results:
        leak_nw = entry["leak_a"] * SUPPLY * 1e9
        liberty = entry.get("liberty")
        state = None
        if liberty:
            state = liberty["states_pw"]["(A * !Y)" if entry["input"] else "(!A * Y)"] / 1000
        lines.append(f"{entry['cell']:24s} {'' if entry['input'] is None else entry['input']:>2} "
                     f"{entry['leak_a'] * 1e9:9.4f} {leak_nw:9.4f} {entry['cap_ac_f']['1e+06'] * 1e15:13.4f} "
                     f"{entry['cap_ac_f']['1e+09'] * 1e15:13.4f} {entry['cap_ramp'] * 1e15:10.4f} "
                     + (f"{state:11.4f} {leak_nw / state:8.3f} {entry['cap_pin_a'] * 1e15:7.4f} {liberty['pin_a_ff']:8.4f}"
                        if liberty else ""))
    for entry in results:
        if "nmos_gate_v" in entry:
            lines.append(f"{entry['cell']}: 40 ns after power-up, nmos gates {min(entry['nmos_gate_v']):.4f} V or more, "
                         f"pmos gates {max(entry['pmos_gate_v']):.2e} V or less")
    for entry in results:
        if "input_current_a" in entry:
            lines.append(f"{entry['cell']} A={entry['input']}: input pin current {entry['input_current_a'] * 1e12:.2f} pA")
    (OUT / f"table_{arguments.tag}.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
