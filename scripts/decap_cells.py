# Kit cell netlists for ngspice

import re
from pathlib import Path

NETLISTS = Path("/opt/pdk/asap7/netlist")
FLAVOUR_FILE = {"L": "asap7sc7p5t_28_L.sp", "R": "asap7sc7p5t_28_R.sp", "SL": "asap7sc7p5t_28_SL.sp"}
TRANSISTOR = re.compile(r"^M(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(.*)$", re.I)


def joined_lines(text):
    """Lines with their continuations joined and the extractor's $ comments dropped."""
    lines = []
    for raw in text.splitlines():
        line = re.sub(r"\s\$.*$", "", raw).rstrip()
        if line.startswith("+"):
            if lines and line[1:].strip():
                lines[-1] += " " + line[1:].strip()
            continue
        lines.append(line)
    return lines


def read_subcircuits(flavour):
    subcircuits, current = {}, None
    for line in joined_lines((NETLISTS / FLAVOUR_FILE[flavour]).read_text()):
        words = line.split()
        if words and words[0].lower() == ".subckt":
            current = words[1]
            subcircuits[current] = [line]
        elif current is not None:
            subcircuits[current].append(line)
            if words and words[0].lower() == ".ends":
                current = None
    return subcircuits


def safe(name):
    return name.replace("%", "_net_")


def convert(line):
    """An M card as an OSDI N card: ngspice places OSDI devices under N, and BSIM-CMG takes nfin, not W."""
    found = TRANSISTOR.match(line)
    if not found:
        return line
    name, drain, gate, source, body, model, rest = found.groups()
    keep = [word for word in rest.split() if word.split("=")[0].lower() in ("l", "nfin")]
    return f"N{name} {drain} {gate} {source} {body} {model} {' '.join(keep)}"


def netlist(cell, flavour, subcircuits=None):
    """The cell's subcircuit and the parasitic subcircuits that it calls, ready for ngspice."""
    subcircuits = subcircuits or read_subcircuits(flavour)
    if cell not in subcircuits:
        raise KeyError(f"{cell} is not in {FLAVOUR_FILE[flavour]}")
    order, stack = [], [cell]
    while stack:
        name = stack.pop()
        if name in order:
            continue
        order.append(name)
        for line in subcircuits[name]:
            words = line.split()
            if words and words[0].lower().startswith("x"):
                stack.append(words[-1])
    text = []
    for name in reversed(order):
        for line in subcircuits[name]:
            words = line.split()
            if words and words[0].lower().startswith("x"):
                line = " ".join([safe(words[0])] + words[1:-1] + [safe(words[-1])])
            elif words and words[0].lower() == ".subckt":
                line = " ".join(words[:1] + [safe(words[1])] + words[2:])
            text.append(convert(line))
    gates = {"n": [], "p": []}
    for line in subcircuits[cell]:
        found = TRANSISTOR.match(line)
        if found:
            gates["p" if found.group(6).lower().startswith("pmos") else "n"].append(found.group(3).lower())
    return "\n".join(text) + "\n", gates
